# Scan chains stitched by global placement, with lockup latches between clock domains

source $::env(FLOW_SCRIPTS)/load.tcl
stage_start stitch

load_stage $::env(FLOW_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# The clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set input [expr {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
}

# Scan flops and their domains
set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        lappend flops $inst
        set domain($inst) [clock_port [[$inst findITerm CLK] getNet]]
    }
}
set domains [lsort -unique [lmap inst $flops {set domain($inst)}]]
puts "stitch: [llength $flops] scan flops in [join $domains {, }]"

# Synchronisers
# A first stage stays right in front of its own second stage, so that its
# output feeds that flop alone and no chain ends on it.
set second {}
foreach inst $flops {
    if {![string match {*/stage1$*} [$inst getName]]} continue
    set next ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
            set next [$iterm getInst]
        }
    }
    if {$next eq "" || $domain($next) ne $domain($inst)} {
        error "no second stage behind [$inst getName]"
    }
    dict set second $inst $next
    set is_second($next) 1
}
puts "stitch: [dict size $second] synchronisers"

# Units of the chains: {x y weight instances}
foreach name $domains {
    set units($name) {}
}
foreach inst $flops {
    if {[info exists is_second($inst)]} continue
    set members [list $inst]
    if {[dict exists $second $inst]} {
        lappend members [dict get $second $inst]
    }
    lappend units($domain($inst)) [list {*}[centre $inst] [llength $members] $members]
}

# The main domain starts and ends every chain, because the scan ports are
# timed against it in functional mode. Each other domain is one group that
# sits whole inside one chain, at the place of its centre.
set main_domain clk_core
set items {}
foreach unit $units($main_domain) {
    lappend items [list {*}[lrange $unit 0 2] [list unit $unit]]
}
foreach name $domains {
    if {$name eq $main_domain} continue
    set sum_x 0.0
    set sum_y 0.0
    set weight 0
    foreach unit $units($name) {
        lassign $unit x y size
        set sum_x [expr {$sum_x + $x * $size}]
        set sum_y [expr {$sum_y + $y * $size}]
        incr weight $size
    }
    lappend items [list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}] $weight [list group $name]]
}

# Chains of equal length, cut by angle round the scan ports
# Every chain starts and ends at its own pair of ports on the south edge, so
# each one takes a wedge of the die with its tip at the ports, in turn from
# the west, as the pairs are ordered.
proc port_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set apex_x 0.0
set apex_y 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
        lassign [port_centre $port] x y
        set apex_x [expr {$apex_x + $x / (2.0 * $chain_count)}]
        set apex_y [expr {$apex_y + $y / (2.0 * $chain_count)}]
    }
}

proc bisect_by_angle {items parts} {
    if {$parts == 1} {
        return [list $items]
    }
    set total 0
    foreach item $items {
        incr total [lindex $item 2]
    }
    set left_parts [expr {$parts / 2}]
    set target [expr {round(double($total) * $left_parts / $parts)}]
    set left {}
    set right {}
    set filled 0
    foreach item [lsort -real -decreasing -index 4 $items] {
        set weight [lindex $item 2]
        if {$filled + $weight <= $target} {
            lappend left $item
            incr filled $weight
        } else {
            lappend right $item
        }
    }
    return [concat [bisect_by_angle $left $left_parts] [bisect_by_angle $right [expr {$parts - $left_parts}]]]
}

set items [lmap item $items {
    lassign $item x y
    list {*}$item [expr {atan2($y - $apex_y, $x - $apex_x)}]
}]
set parts [bisect_by_angle $items $chain_count]

# Path through the units from both ends at once: the unit nearest the input
# side and the one nearest the output side are taken in turn, and the two
# halves meet at the far end of the wedge.
proc nearest_index {units x y} {
    set best 0
    set best_distance -1
    set index 0
    foreach unit $units {
        set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

proc two_ended_path {units start end} {
    lassign $start head_x head_y
    lassign $end tail_x tail_y
    set head {}
    set tail {}
    while {[llength $units]} {
        set index [nearest_index $units $head_x $head_y]
        set unit [lindex $units $index]
        set units [lreplace $units $index $index]
        lappend head $unit
        lassign $unit head_x head_y
        if {![llength $units]} break
        set index [nearest_index $units $tail_x $tail_y]
        set unit [lindex $units $index]
        set units [lreplace $units $index $index]
        lappend tail $unit
        lassign $unit tail_x tail_y
    }
    return [concat $head [lreverse $tail]]
}

proc nearest_path {units x y} {
    set path {}
    while {[llength $units]} {
        set index [nearest_index $units $x $y]
        set unit [lindex $units $index]
        set units [lreplace $units $index $index]
        lappend path $unit
        lassign $unit x y
    }
    return $path
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on port $name"
    }
    return [$bterm getNet]
}

# Each chain as a list of instances. The main domain's units run out from
# the scan input and back to the scan output; another domain's group is
# walked by nearest neighbours and goes in where it lengthens the path least.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set main_units {}
    set groups {}
    foreach item [lindex $parts $chain] {
        lassign [lindex $item 3] kind value
        if {$kind eq "unit"} {
            lappend main_units $value
        } else {
            lappend groups $value
        }
    }
    set path [two_ended_path $main_units [port_centre scan_in\[$chain\]] [port_centre scan_out\[$chain\]]]
    foreach name $groups {
        lassign [lindex $path 0] x y
        set group_path [nearest_path $units($name) $x $y]
        set best 1
        set best_cost -1
        for {set index 1} {$index < [llength $path]} {incr index} {
            set before [lindex $path [expr {$index - 1}]]
            set after [lindex $path $index]
            set cost [expr {[distance $before [lindex $group_path 0]]
                            + [distance [lindex $group_path end] $after]
                            - [distance $before $after]}]
            if {$best_cost < 0 || $cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
        }
        set path [linsert $path $best {*}$group_path]
    }
    set members {}
    foreach unit $path {
        lappend members {*}[lindex $unit 3]
    }
    lappend chains $members
}

# Every flop on exactly one chain
set placed 0
foreach members $chains {
    foreach inst $members {
        if {[info exists on_chain($inst)]} {
            error "[$inst getName] is on two chains"
        }
        set on_chain($inst) 1
        incr placed
    }
}
if {$placed != [llength $flops]} {
    error "$placed of [llength $flops] flops are on a chain"
}

# Stitching
proc add_cell {master name location} {
    set inst [odb::dbInst_create [ord::get_db_block] [find_master $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

proc midpoint {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [list [expr {($ax + $bx) / 2}] [expr {($ay + $by) / 2}]]
}

proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

proc output_net {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] drives no net"
    }
    return $net
}

proc at_core_edge {location} {
    lassign $location x y
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {max([$core xMin], min($x, [$core xMax]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax]))}]
    return [list $x $y]
}

set report_rows {}
set order [open $::env(FLOW_REPORTS)/scan_chains_order.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]

    # Input buffer at the port
    set in_port scan_in\[$chain\]
    set buffer [add_cell sg13g2_buf_2 scan_in_buffer_$chain [at_core_edge [port_centre $in_port]]]
    [$buffer findITerm A] connect [port_net $in_port]
    set net [odb::dbNet_create $block scan_chain_${chain}_in]
    [$buffer findITerm X] connect $net

    set previous ""
    set hops 0
    set chain_domains {}
    foreach inst $members {
        if {$previous ne "" && $domain($previous) ne $domain($inst)} {
            # Lockup latch, open while the launching clock is low, so that the
            # next domain captures the bit a half cycle later
            set name scan_lockup_${chain}_$hops
            set latch [add_cell sg13g2_dllrq_1 $name [midpoint $previous $inst]]
            set tie [add_cell sg13g2_tiehi ${name}_tie [midpoint $previous $inst]]
            set reset [odb::dbNet_create $block ${name}_reset]
            [$tie findITerm L_HI] connect $reset
            [$latch findITerm RESET_B] connect $reset
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $net
            puts $order [format "%d latch %s %s" $chain $name $domain($previous)]
            incr hops
        }
        if {![llength $chain_domains] || [lindex $chain_domains end] ne $domain($inst)} {
            lappend chain_domains $domain($inst)
        }
        reconnect $inst SCD $net
        set net [output_net $inst]
        puts $order [format "%d flop %s %s" $chain [$inst getName] $domain($inst)]
        set previous $inst
    }

    # The last flop drives scan_out through a buffer in place of its tie cell
    set out_port scan_out\[$chain\]
    set out_net [port_net $out_port]
    foreach iterm [$out_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    set buffer [add_cell sg13g2_buf_2 scan_out_buffer_$chain [at_core_edge [port_centre $out_port]]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net

    # Length of the chain's wiring, from one cell centre to the next
    set length 0
    set point [port_centre $in_port]
    foreach inst $members {
        set next [centre $inst]
        incr length [distance $point $next]
        set point $next
    }
    incr length [distance $point [port_centre $out_port]]
    lappend report_rows [list $chain [llength $members] $hops [join $chain_domains " > "] \
                             [expr {$length / double($dbu) / 1000.0}]]
}
close $order

# Chain report
set lengths [lmap row $report_rows {lindex $row 1}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
set report [open $::env(FLOW_REPORTS)/scan_chains.txt w]
puts $report [format "%-6s %7s %5s %-36s %9s" chain length hops domains wire_mm]
foreach row $report_rows {
    lassign $row chain length hops chain_domains wire
    puts $report [format "%-6d %7d %5d %-36s %9.1f" $chain $length $hops $chain_domains $wire]
}
puts $report [format "\nflops %d, lockup latches %d, lengths %d to %d (%.1f%%)" \
                  [llength $flops] [tcl::mathop::+ {*}[lmap row $report_rows {lindex $row 2}]] \
                  $shortest $longest $spread]
close $report
puts "stitch: lengths $shortest to $longest ([format %.1f $spread]%)"
if {$spread > 5.0} {
    error "chain lengths differ by more than 5%"
}

# The new cells read their constraints as before
global_connect
read_constraints $::env(FLOW_SDC)
free_scan_enable
check_setup

save_stage $::env(FLOW_OUT)
stage_end
