# Result stall on the frozen routed database: spare cells and new nets only
source $::env(FLOW_SCRIPTS)/load.tcl
stage_start eco_change
load_stage $::env(FLOW_IN) 0
set block [ord::get_db_block]
set out_dir $::env(ECO_OUT)
file mkdir $out_dir

# Registers by their RTL names
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> name]} {
        dict set registers $name $inst
    }
}

proc register_q {name} {
    if {![dict exists $::registers $name]} {
        error "no register $name in the netlist"
    }
    return [[[dict get $::registers $name] findITerm Q] getNet]
}

proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

# The net on pin PIN of the only load of NET whose cell matches PATTERN
proc load_pin_net {net pattern pin} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match $pattern [master_of $iterm]]} {
            lappend found [[[$iterm getInst] findITerm $pin] getNet]
        }
    }
    if {[llength $found] != 1} {
        error "[$net getName]: [llength $found] loads of $pattern, expected one"
    }
    return [lindex $found 0]
}

proc input_net {net pin} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        error "[$net getName] has no driver"
    }
    return [[[$driver getInst] findITerm $pin] getNet]
}

proc expect_driver {net pattern} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match $pattern [master_of $driver]]} {
        error "[$net getName] is not driven by $pattern"
    }
}

# Every net that carries the same value as NET through buffers
proc buffer_copies {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [master_of $driver]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [master_of $iterm]]} {
                lappend copies [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return $copies
}

# Source nets, read from the netlist
set trailer_wait [register_q scan/trailer_wait]
set trailer_reserved [register_q scan/trailer_reserved]
set pixel_done [register_q scan/pixel_done]
set active [register_q scan/active]
set prepared [register_q scan/prepared]

set trailer_go_n [load_pin_net $trailer_wait sg13g2_nand2_1 Y]
if {[input_net $trailer_go_n A] ne $trailer_wait || [input_net $trailer_go_n B] ne $trailer_reserved} {
    error "[$trailer_go_n getName] is not the nand of trailer_wait and trailer_reserved"
}

# Start condition: not_ready = !(prepared & bins free & !item[5]), and
# not_start = not_ready | !(credit & active), where the second term is an
# o21ai with active on B1. Its xor with not_ready is then credit low for a
# ready pixel whenever active is 1.
set not_ready [load_pin_net $prepared sg13g2_nand3_1 Y]
set not_start [load_pin_net $not_ready sg13g2_or2_1 X]
set other [input_net $not_start A]
if {$other eq $not_ready} {
    set other [input_net $not_start B]
}
set credit_active_n [lindex [buffer_copies $other] 0]
expect_driver $credit_active_n sg13g2_o21ai_1
if {[input_net $credit_active_n B1] ne $active} {
    error "[$credit_active_n getName] does not take active on B1"
}

# Synchronous reset of the scan unit, as its inverted copy in the trailer_wait logic
set trailer_wait_d [[[dict get $registers scan/trailer_wait] findITerm D] getNet]
expect_driver $trailer_wait_d sg13g2_nor2_1
set reset [lindex [buffer_copies [input_net $trailer_wait_d A]] 0]
expect_driver $reset sg13g2_inv_1

set record_flop [dict get $registers scan/fifo_wr_data\\\[15\\\]]
set record_d [[$record_flop findITerm D] getNet]
puts "eco: sources [join [lmap net [list $trailer_wait $trailer_reserved $trailer_go_n $pixel_done $active \
    $not_ready $not_start $reset $record_d] {$net getName}] {, }]"

# Wiring layers of a net
set decoder [odb::dbWireDecoder]
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set layers {}
    $::decoder begin $wire
    while {[set code [$::decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            dict set layers [[$::decoder getLayer] getName] 1
        }
    }
    return [lsort [dict keys $layers]]
}

set low_layers {Metal1 Metal2 Metal3}
proc on_low_layers {net} {
    foreach layer [wire_layers $net] {
        if {$layer ni $::low_layers} { return 0 }
    }
    return 1
}

proc distance {point net} {
    lassign $point x y
    set best inf
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] px py
        set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
    return $best
}

# Of the buffered copies of a net with a load to spare under the Liberty
# fanout limit of 8, the nearest one wired on Metal1 to Metal3, or the nearest
# of all if none is
proc nearest_copy {point net} {
    set best ""
    set best_low ""
    foreach copy [buffer_copies $net] {
        if {[llength [$copy getITerms]] - 1 >= 8} continue
        set length [distance $point $copy]
        if {$best eq "" || $length < [lindex $best 1]} { set best [list $copy $length] }
        if {[on_low_layers $copy] && ($best_low eq "" || $length < [lindex $best_low 1])} {
            set best_low [list $copy $length]
        }
    }
    return [expr {$best_low ne "" ? $best_low : $best}]
}

# Spare clusters: free cells by kind, and their middle
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_(.*)_\d+$} [$inst getName] -> cluster kind]} continue
    dict lappend clusters $cluster $inst
}

proc tie_only {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {[string match sg13g2_tie* [master_of $iterm]]} continue
            if {$net ne "NULL" && [[$iterm getMTerm] getName] ne "Q"} { return 0 }
            continue
        }
        if {[[$iterm getMTerm] getName] in {SCD SCE CLK}} continue
        if {$net eq "NULL" || ![string match spare_*_tie*_net [$net getName]]} { return 0 }
    }
    return 1
}

proc cluster_middle {cluster} {
    set xs {}
    set ys {}
    foreach inst [dict get $::clusters $cluster] {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                 [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# A cluster's free cells of each master, in name order
proc free_cells {cluster} {
    set cells {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                      [dict get $::clusters $cluster]] {
        if {[tie_only $inst]} {
            dict lappend cells [[$inst getMaster] getName] $inst
        }
    }
    return $cells
}

# Gates of a group: name, master, {pin signal ...}, output signal. A signal is
# a source (its nearest copy is taken), a gate's output, a tie or a fixed net.
proc place_group {group gates fixed} {
    set best ""
    foreach cluster [dict keys $::clusters] {
        set free [free_cells $cluster]
        set fits 1
        set needed {}
        foreach gate $gates {
            dict incr needed [lindex $gate 1]
        }
        foreach {master count} $needed {
            if {![dict exists $free $master] || [llength [dict get $free $master]] < $count} { set fits 0 }
        }
        if {!$fits} continue
        set middle [cluster_middle $cluster]
        set total 0
        set chosen {}
        foreach {signal net} $::sources {
            if {$signal ni [dict get $::group_signals $group]} continue
            lassign [nearest_copy $middle $net] copy length
            dict set chosen $signal $copy
            set total [expr {$total + $length}]
        }
        foreach net $fixed {
            set total [expr {$total + [distance $middle $net]}]
        }
        puts [format "eco: %s in %s: %.1f um to the cells it joins" $group $cluster [expr {$total / 1000.0}]]
        if {$best eq "" || $total < [lindex $best 1]} {
            set best [list $cluster $total $chosen $free]
        }
    }
    if {$best eq ""} {
        error "no spare cluster has the cells of $group"
    }
    return $best
}

set sources [list trailer_wait $trailer_wait trailer_reserved $trailer_reserved trailer_go_n $trailer_go_n \
    pixel_done $pixel_done active $active not_ready $not_ready not_start $not_start reset $reset]
set group_signals [dict create \
    flag {trailer_wait trailer_reserved trailer_go_n pixel_done active not_ready not_start reset} \
    record {pixel_done trailer_go_n}]

# Flag: D = !reset & (pixel_held | trailer_held | (flag & !trailer_load))
set flag_gates {
    {trailer_wait_n   sg13g2_inv_2    {A trailer_wait} }
    {trailer_held     sg13g2_nor2_1   {A trailer_wait_n B trailer_reserved} }
    {ready_no_credit  sg13g2_xor2_1   {A not_ready B not_start} }
    {held_n           sg13g2_a21oi_1  {A1 active A2 ready_no_credit B1 trailer_held} }
    {keep_n           sg13g2_o21ai_1  {A1 trailer_go_n A2 pixel_done B1 flag} }
    {set_or_keep      sg13g2_nand2_1  {A held_n B keep_n} }
    {flag_d           sg13g2_mux2_1   {A0 set_or_keep S reset} }
    {flag_far         sg13g2_buf_2    {A flag} }
}
# Bit 15: D = trailer_load ? flag : the frozen D, since the frozen D is 0 there
set record_gates {
    {trailer_load     sg13g2_nor2_1   {A pixel_done B trailer_go_n} }
    {record_d15       sg13g2_mux2_1   {A0 record_d A1 flag_far S trailer_load} }
}

lassign [place_group flag $flag_gates {}] flag_cluster flag_total flag_sources flag_free
set flag_flop [lindex [dict get $flag_free sg13g2_sdfrbpq_1] 0]
if {$flag_flop eq ""} {
    error "$flag_cluster has no free flop"
}
puts "eco: flag in $flag_cluster, flop [$flag_flop getName]"

# New nets, and the flag's own Q net, which stays on its scan chain
set flag_net [[$flag_flop findITerm Q] getNet]
set changed [dict create]
proc changed {net} {
    dict set ::changed [$net getName] $net
}

proc build_group {cluster free gates signals} {
    set used {}
    foreach gate $gates {
        lassign $gate name master pins
        set cells [dict get $free $master]
        set inst [lindex $cells 0]
        dict set free $master [lrange $cells 1 end]
        lappend used $inst
        set net [odb::dbNet_create $::block eco_$name]
        dict set signals $name $net
        dict set ::gate_of $name $inst
    }
    foreach gate $gates {
        lassign $gate name master pins
        set inst [dict get $::gate_of $name]
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} break
        }
        $iterm connect [dict get $signals $name]
        changed [dict get $signals $name]
        foreach {pin signal} $pins {
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                changed $old
                $iterm disconnect
            }
            set net [dict get $signals $signal]
            $iterm connect $net
            changed $net
            puts "eco: [$inst getName]/$pin -> [$net getName]"
        }
    }
    return [list $used $signals]
}

# Flag group
set signals [dict merge $flag_sources [dict create flag $flag_net]]
changed $flag_net
lassign [build_group $flag_cluster $flag_free $flag_gates $signals] flag_used signals
set flag_d_net [dict get $signals flag_d]
set d_pin [$flag_flop findITerm D]
changed [$d_pin getNet]
$d_pin disconnect
$d_pin connect $flag_d_net
set flag_far [dict get $signals flag_far]

# Record group, near fifo_wr_data[15]
set record_pin [$record_flop findITerm D]
lassign [place_group record $record_gates [list $record_d $flag_far]] record_cluster record_total record_sources record_free
puts "eco: bit 15 in $record_cluster"
changed $record_d
set record_new [dict merge $record_sources [dict create record_d $record_d flag_far $flag_far]]
lassign [build_group $record_cluster $record_free $record_gates $record_new] record_used record_new
$record_pin disconnect
$record_pin connect [dict get $record_new record_d15]

# Nets whose pins changed lose their wires; the scratch route gives them new ones
set changed_names [lsort [dict keys $changed]]
set layer_changes {}
foreach name $changed_names {
    set net [dict get $changed $name]
    set layers [wire_layers $net]
    foreach layer $layers {
        if {$layer ni $low_layers} { lappend layer_changes "$name $layer" }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set out [open $out_dir/change.txt w]
puts $out "flag_cluster $flag_cluster"
puts $out "record_cluster $record_cluster"
puts $out "flag_flop [$flag_flop getName]"
foreach inst [concat [list $flag_flop] $flag_used $record_used] {
    puts $out "cell [$inst getName] [[$inst getMaster] getName]"
}
foreach name $changed_names {
    puts $out "net $name"
}
foreach entry $layer_changes {
    puts $out "frozen_wire_above_metal3 $entry"
}
close $out
puts "eco: [llength $changed_names] nets to route, [llength $layer_changes] of them with frozen wires above Metal3"

save_stage $::env(FLOW_OUT)
write_def [file rootname $::env(FLOW_OUT)].def
stage_end
