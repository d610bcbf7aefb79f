# Clock trees, SRAM clock lead, root delays, then timing repair on the built trees

source $::env(FLOW_SCRIPTS)/load.tcl
stage_start cts

load_stage $::env(FLOW_IN)
set block [ord::get_db_block]

# Loads of a clock net and of the buffers below it, down to the sinks
proc tree_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]
                    || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
                # Dummy loads of the tree drive nothing
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc inst_location {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    return $gates
}

# Clock gates with many registers
# A gate is cloned once per group of at most CLOCK_GATE_MAX_SINKS registers,
# the groups cut by location, so that each copy sits among its own registers.
# In route-5 the scan unit's one gate fed 1,009 registers across the spine,
# its branch came out 0.3 ns deeper than the free tree, and the tree builder
# put eight buf_16 (0.98 ns at slow) in front of every other register to
# match it. The copies take the same inputs, so the gated clock is unchanged.
proc split_locations {iterms parts} {
    if {$parts <= 1} {
        return [list $iterms]
    }
    set keyed {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend keyed [list $x $y $iterm]
    }
    set xs [lmap entry $keyed {lindex $entry 0}]
    set ys [lmap entry $keyed {lindex $entry 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $keyed]
    set left_parts [expr {$parts / 2}]
    set cut [expr {[llength $keyed] * $left_parts / $parts}]
    set left [lmap entry [lrange $keyed 0 [expr {$cut - 1}]] {lindex $entry 2}]
    set right [lmap entry [lrange $keyed $cut end] {lindex $entry 2}]
    return [concat [split_locations $left $left_parts] [split_locations $right [expr {$parts - $left_parts}]]]
}

set gate_report [open $::env(FLOW_REPORTS)/cts_gate_split.txt w]
puts $gate_report [format "%-32s %8s %7s" gate sinks copies]
foreach gate [clock_gates] {
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set parts [expr {([llength $loads] + $::env(CLOCK_GATE_MAX_SINKS) - 1) / $::env(CLOCK_GATE_MAX_SINKS)}]
    puts $gate_report [format "%-32s %8d %7d" [$gate getName] [llength $loads] $parts]
    if {$parts <= 1} continue
    set index 0
    foreach group [lrange [split_locations $loads $parts] 1 end] {
        incr index
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$index"]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set net [odb::dbNet_create $block "[$gated_net getName]_copy_$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $group {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            $iterm disconnect
            [$inst findITerm $pin] connect $net
        }
        $copy setLocation {*}[$gate getLocation]
        $copy setPlacementStatus PLACED
    }
}
close $gate_report
global_connect

# Clock gates at their branch points
# Each gate goes to the centre of its registers, so that the channel branch
# ends at the gate and the gated tree starts there.
foreach gate [clock_gates] {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [tree_sinks [[$gate findITerm GCLK] getNet]] {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}
detailed_placement
estimate_parasitics -placement

# Trees
# The Liberty fanout limit of 8 binds the clock nets too, so leaf clusters
# hold 8 sinks at most and long wires get repeaters.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_trees $::env(FLOW_REPORTS)/cts_clocks_tree.txt

# Delay chains of the tree builder
# The builder pads every branch to its deepest one by its own estimate,
# with chains of up to nine buf_16 in front of the free tree and of each
# bank's branches (0.98 ns at slow in route-5). They go, and the gated
# branches are balanced against the free tree below.
set delay_buffers {}
foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} { lappend delay_buffers $inst }
}
foreach inst $delay_buffers {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$load findITerm $pin] connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}
puts "cts: [llength $delay_buffers] delay buffers of the tree builder removed"
estimate_parasitics -placement

# Leaves whose far sinks end too slowly get a buffer of their own
set split [split_slow_clock_leaves cts_leaf]
puts "cts: $split slow clock leaves split"
if {$split} {
    detailed_placement
    estimate_parasitics -placement
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc slow_arrival {pin_name} {
    return [dict get $::arrivals clk_core slow $pin_name]
}

proc pin_name {iterm} {
    return [sta::get_full_name [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# Buffers left without a load once the SRAM pins have moved. The tree's
# dummy loads have no output net and stay.
proc remove_idle_buffers {} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        set idle {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm X] getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
            lappend idle $inst $net
        }
        foreach {inst net} $idle {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set again 1
        }
    }
    return $removed
}

# Clock gate drive
# A clock gate is a size-1 cell. The builder hangs two subtree roots on each
# bank gate, one by the SRAM and one among the flops, and the gate's output
# edge then takes 0.2 to 0.3 ns at slow, which made the gate cost 0.5 ns.
# Each gate with more than one load drives a CLOCK_GATE_LOAD_CELL beside it
# instead. A gate whose own input edge is slower than CLOCK_SLEW_SLOW, at
# the end of a long leaf of the builder's gate tree, gets a CLOCK_SPLIT_CELL
# in front of it.
set slow_gates {}
foreach gate [clock_gates] {
    set slew [get_property [sta::find_pin "[$gate getName]/CLK"] slew_max]
    if {$slew > $::env(CLOCK_SLEW_SLOW)} {
        lappend slow_gates $gate
    }
}
set driven 0
foreach gate [clock_gates] {
    set name [string map {\\ {} / _ . _ [ _ ] _} [$gate getName]]
    set location [inst_location $gate]
    if {$gate in $slow_gates} {
        set clock_pin [sta::find_pin "[$gate getName]/CLK"]
        insert_buffer -buffer_cell $::env(CLOCK_SPLIT_CELL) -net [get_full_name [get_nets -of_objects $clock_pin]] \
            -load_pins [list $clock_pin] -buffer_name ${name}_feed -net_name ${name}_feed_net -location $location
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    if {[llength [$gated_net getITerms]] > 2} {
        insert_buffer -buffer_cell $::env(CLOCK_GATE_LOAD_CELL) -net [$gated_net getName] \
            -buffer_name ${name}_drive -net_name ${name}_drive_net -location $location
        incr driven
    }
}
set fed [llength $slow_gates]
puts "cts: $driven clock gates drive a buffer beside them, $fed get a buffer in front"
detailed_placement
estimate_parasitics -placement

# Branch balancing
# The deepest clk_core branch sets the reference: the bank gates, which sit
# in their channels behind the builder's gate tree. The free tree gets a
# chain of buffers in front of its root, and each gated branch that runs
# ahead a chain in front of its gate, until every branch's mean slow
# arrival lies within CLOCK_MATCH of the reference. Each chain moves its
# whole branch, SRAM clock pins included. The SRAM lead is set afterwards.
proc branch_mean {net macro_pins} {
    set times {}
    foreach iterm [tree_sinks $net] {
        set name [pin_name $iterm]
        if {[dict exists $macro_pins $name]} continue
        if {[dict exists $::arrivals clk_core slow $name]} {
            lappend times [dict get $::arrivals clk_core slow $name]
        }
    }
    return [list [mean $times] [llength $times]]
}

# Buffers in front of a clock pin until its arrival comes closest to the
# target: a step is taken while more than half a step is left
proc delay_chain {load_pins cell prefix location target} {
    set steps 0
    set arrival [pins_arrival $load_pins]
    set before $arrival
    while {$target - $arrival > 0.02 && $steps < 16} {
        set net [get_full_name [get_nets -of_objects [sta::find_pin [lindex $load_pins 0]]]]
        insert_buffer -buffer_cell $cell -net $net -load_pins [lmap pin $load_pins {sta::find_pin $pin}] \
            -buffer_name ${prefix}_$steps -net_name ${prefix}_net_$steps -location $location
        estimate_parasitics -placement
        set before $arrival
        set arrival [pins_arrival $load_pins]
        incr steps
    }

    # The last buffer takes the size that lands closest to the target
    if {$steps} {
        set net [get_nets -of_objects [sta::find_pin [lindex $load_pins 0]]]
        set last [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
        set best [get_name [get_lib_cells -of_objects $last]]
        set best_error [expr {abs($target - $arrival)}]
        foreach size {1 2 4 8 16} {
            replace_cell $last [lindex [get_lib_cells */sg13g2_buf_$size] 0]
            estimate_parasitics -placement
            set error [expr {abs($target - [pins_arrival $load_pins])}]
            if {$error < $best_error} {
                set best sg13g2_buf_$size
                set best_error $error
            }
        }
        replace_cell $last [lindex [get_lib_cells */$best] 0]
        estimate_parasitics -placement

        # Without the last buffer the pins may come closer still
        if {$best_error > abs($target - $before)} {
            set last [sta::sta_to_db_inst $last]
            set input_net [[$last findITerm A] getNet]
            set output_net [[$last findITerm X] getNet]
            foreach iterm [$output_net getITerms] {
                if {[$iterm getInst] eq $last} continue
                set load [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                $iterm disconnect
                [$load findITerm $pin] connect $input_net
            }
            odb::dbInst_destroy $last
            odb::dbNet_destroy $output_net
            estimate_parasitics -placement
            incr steps -1
        }
    }
    return $steps
}

proc pins_arrival {names} {
    return [mean [lmap name $names {pin_arrival $name}]]
}

proc pin_arrival {name} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    return [sta::time_sta_ui [dict get $times clk_core slow]]
}

proc balance_branches {} {
    set block [ord::get_db_block]
    set macro_pins {}
    foreach inst [block_instances] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "CLOCK"} { dict set macro_pins [pin_name $iterm] 1 }
        }
    }
    set ::arrivals [clock_sink_arrivals]

    # Branches: each gate's registers, and the free tree's
    set gated {}
    set branches {}
    foreach gate [clock_gates] {
        foreach iterm [tree_sinks [[$gate findITerm GCLK] getNet]] { dict set gated [pin_name $iterm] 1 }
        lassign [branch_mean [[$gate findITerm GCLK] getNet] $macro_pins] gate_mean count
        lappend branches [list [$gate getName] $gate $gate_mean $count]
    }
    set free {}
    dict for {name time} [dict get $::arrivals clk_core slow] {
        if {![dict exists $gated $name] && ![dict exists $macro_pins $name]} { lappend free $time }
    }
    set root [$block findInst clkbuf_regs_0_clk_core]
    if {$root eq "NULL"} {
        error "no root buffer of the clk_core register tree"
    }
    lappend branches [list "(free tree)" $root [mean $free] [llength $free]]
    set reference [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 2}]]

    set out [open $::env(FLOW_REPORTS)/cts_gates.txt w]
    puts $out [format "%-32s %8s %10s %10s %7s" branch sinks before_ns after_ns buffers]
    foreach branch $branches {
        lassign $branch name inst before count
        if {$name eq "(free tree)"} {
            set pin "[$inst getName]/A"
            set cell $::env(CLOCK_TRUNK_DELAY_CELL)
        } else {
            set pin "[$inst getName]/CLK"
            set cell $::env(GATE_DELAY_CELL)
        }
        set prefix [string map {\\ {} / _ . _ [ _ ] _ ( {} ) {} " " _} $name]_delay
        set start [pin_arrival $pin]
        set steps [delay_chain $pin $cell $prefix [inst_location $inst] [expr {$start + $reference - $before}]]
        set after [expr {$before + [pin_arrival $pin] - $start}]
        set line [format "%-32s %8d %10.3f %10.3f %7d" $name $count $before $after $steps]
        puts $out $line
        puts "branch $line"
    }
    puts $out [format "\nreference: the latest branch mean, %.3f ns at slow" $reference]
    close $out
}
balance_branches
detailed_placement
estimate_parasitics -placement

# SRAM clock lead
# The SRAM clock pins of each bank are set SRAM_CLOCK_LEAD ahead of the mean
# of the bank's flops at slow, which eases hold at the SRAM inputs and gives
# the read path that much more time. A branch that is late moves up to the
# net above it that comes closest, one that is early gets buffers in front
# of the pins. The lead stays inside CLOCK_SKEW_LIMIT, counted from the
# latest sink.
set lead_target $::env(SRAM_CLOCK_LEAD)
set dbu [$block getDbUnitsPerMicron]
set ::arrivals [clock_sink_arrivals]
set latest [tcl::mathfunc::max {*}[dict values [dict get $::arrivals clk_core slow]]]
set lead_rows {}
foreach macro [block_instances] {
    set clock_pins {}
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"
                && [dict exists $::arrivals clk_core slow [pin_name $iterm]]} {
            lappend clock_pins $iterm
        }
    }

    # Branch from the clock gate down to the SRAM, and the gate's flops
    set branch {}
    set net [[lindex $clock_pins 0] getNet]
    while {1} {
        set driver [driver_of $net]
        set inst [$driver getInst]
        set branch [linsert $branch 0 $net]
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    set gate_net [lindex $branch 0]
    set flop_times {}
    foreach iterm [tree_sinks $gate_net] {
        if {[[$iterm getInst] getMaster] eq [$macro getMaster]} continue
        if {[$iterm getSigType] ne "CLOCK"} continue
        lappend flop_times [slow_arrival [pin_name $iterm]]
    }
    set flops_mean [mean $flop_times]
    set old_time [mean [lmap iterm $clock_pins {slow_arrival [pin_name $iterm]}]]
    set wanted [expr {max($flops_mean - $lead_target, $latest - $::env(CLOCK_SKEW_LIMIT) + 0.1)}]

    # Late: the net of the branch whose arrival at its next buffer comes closest
    if {$old_time > $wanted + $::env(CLOCK_MATCH) / 2} {
        set best ""
        set best_error 0
        set index 0
        foreach net $branch {
            if {$index < [llength $branch] - 1} {
                set next [driver_of [lindex $branch [expr {$index + 1}]]]
                set time [pin_arrival "[[$next getInst] getName]/A"]
            } else {
                set time $old_time
            }
            set loads [expr {[llength [$net getITerms]] - 1}]
            set error [expr {abs($time - $wanted)}]
            if {$loads + [llength $clock_pins] <= 8 && ($best eq "" || $error < $best_error)} {
                set best $net
                set best_error $error
            }
            incr index
        }
        if {$best ne "" && $best ne [lindex $branch end]} {
            foreach iterm $clock_pins {
                $iterm disconnect
                $iterm connect $best
            }
        }
    }

    # Early: buffers in front of the clock pins of each net, since the
    # builder may have put the two pins on different nets
    set name [string map {\\ {} / _ . _ [ _ ] _} [$macro getName]]
    # The buffers stand at the pins: at the macro's origin they would hang
    # 350 um of wire on the last one, which route-6's estimate missed
    set by_net {}
    set at_pin {}
    foreach iterm $clock_pins {
        set net [[$iterm getNet] getName]
        dict lappend by_net $net [pin_name $iterm]
        lassign [$iterm getAvgXY] found x y
        dict set at_pin $net [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set index 0
    dict for {net pins} $by_net {
        delay_chain $pins $::env(GATE_DELAY_CELL) ${name}_clock_${index}_delay [dict get $at_pin $net] $wanted
        incr index
    }
    lappend lead_rows [list [$macro getName] $clock_pins $flops_mean $old_time]
}
puts "cts: [remove_idle_buffers] idle clock buffers removed"
detailed_placement

estimate_parasitics -placement
set ::arrivals [clock_sink_arrivals]
set out [open $::env(FLOW_REPORTS)/cts_sram_lead.txt w]
puts $out [format "%-32s %10s %10s %10s %8s" sram flops_ns tree_ns now_ns lead_ns]
foreach row $lead_rows {
    lassign $row name clock_pins flops_mean old_time
    set now [mean [lmap iterm $clock_pins {slow_arrival [pin_name $iterm]}]]
    set line [format "%-32s %10.3f %10.3f %10.3f %8.3f" $name $flops_mean $old_time $now [expr {$flops_mean - $now}]]
    puts $out $line
    puts "lead $line"
}
close $out

# Root delays of clk_tdc and clk_rd
# Each smaller tree is delayed at its port until its mean arrival at slow
# lies within CLOCK_MATCH of clk_core's. For clk_tdc this lets the link word
# cross on aligned edges. For clk_rd it is needed in shift mode, where one
# test clock drives all three trees and the FIFO crossings and port registers
# would otherwise see the 1.5 ns between them as hold and port skew. Delay
# cells take the coarse steps, buffers the last ones.
proc delay_root {clock} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tolerance $::env(CLOCK_MATCH)
    set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival $clock slow]}]
    set port_net [[$block findBTerm $clock] getNet]
    set steps 0
    set step_delay [dict create sg13g2_dlygate4sd3_1 1.0 sg13g2_buf_4 0.0]
    puts [format "cts: %s is %.3f ns ahead of clk_core" $clock $gap]
    while {$gap > $tolerance} {
        set cell sg13g2_buf_4
        if {$gap - [dict get $step_delay sg13g2_dlygate4sd3_1] > -$tolerance} {
            set cell sg13g2_dlygate4sd3_1
        }
        set root [lindex [$port_net getITerms] 0]
        lassign [[$root getInst] getLocation] x y
        insert_buffer -buffer_cell $cell -net [$port_net getName] -buffer_name ${clock}_delay_$steps \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr steps
        estimate_parasitics -placement
        set before $gap
        set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival $clock slow]}]
        dict set step_delay $cell [expr {$before - $gap}]
        puts [format "cts: %s at the %s root, %.3f ns ahead" $cell $clock $gap]
        if {$gap >= $before} {
            error "a delay cell at the $clock root did not delay the tree"
        }
    }
}
delay_root clk_tdc
delay_root clk_rd

detailed_placement
estimate_parasitics -placement
report_clock_trees $::env(FLOW_REPORTS)/cts_clocks.txt

# The database before timing repair, for the hold closure report
write_db [file rootname $::env(FLOW_OUT)]_tree.odb

# Constraints on the built trees
# Port budgets follow the mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup, then hold with a small margin, at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
puts "cts: [isolate_scan_hops cts_scan_hop] scan hops get a buffer of their own"
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

global_connect
save_stage $::env(FLOW_OUT)

report_stage cts
stage_end
