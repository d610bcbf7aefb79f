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

proc clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    return $gates
}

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
    -balance_levels -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_trees $::env(FLOW_REPORTS)/cts_clocks_tree.txt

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

# Gated branches
# The tree builder balances a gated branch against the free tree only
# coarsely: in the routed block of the clean-1 run, the registers behind the
# bank clock gates arrived at 2.05 to 2.25 ns at slow and the rest of clk_core
# at 2.40 to 2.55, and in a later build the scan unit's gated branch came
# 0.2 ns after the mean. Each clk_core gate whose registers' mean slow arrival
# lies more than CLOCK_MATCH ahead of the mean over all clk_core registers
# gets buffers in front of its clock input, one at a time. A gate that lies
# as far behind moves its clock input up the tree, to the net above it whose
# arrival brings the branch closest to the mean, as long as that net keeps
# to the fanout limit. Either moves the whole branch, SRAM clock pins
# included. The SRAM lead is set afterwards.
proc gate_clock_arrival {gate pin} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::find_pin "[$gate getName]/$pin"] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $times clk_core slow]} { return "" }
    return [sta::time_sta_ui [dict get $times clk_core slow]]
}

# Arrival at the output of a net's driver, clk_core at slow
proc net_clock_arrival {net} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    sta::worst_slack_cmd max
    set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk_core slow]} { return "" }
    return [sta::time_sta_ui [dict get $times clk_core slow]]
}

# Moves a late gate's clock input up through the buffers above it
proc advance_gate {gate now reference} {
    set clk [$gate findITerm CLK]
    set net [$clk getNet]
    set here [net_clock_arrival $net]
    set best ""
    set best_error [expr {abs($now - $reference)}]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
        set time [net_clock_arrival $net]
        if {$time eq ""} break
        set error [expr {abs($now - ($here - $time) - $reference)}]
        if {[llength [$net getITerms]] - 1 < 8 && $error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best eq ""} { return $now }
    $clk disconnect
    $clk connect $best
    estimate_parasitics -placement
    return [expr {$now - ($here - [net_clock_arrival $best])}]
}

proc balance_gates {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set macro_pins {}
    foreach inst [block_instances] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "CLOCK"} { dict set macro_pins [pin_name $iterm] 1 }
        }
    }
    set ::arrivals [clock_sink_arrivals]
    set register_times {}
    dict for {name time} [dict get $::arrivals clk_core slow] {
        if {![dict exists $macro_pins $name]} { lappend register_times $time }
    }
    set reference [mean $register_times]
    set out [open $::env(FLOW_REPORTS)/cts_gates.txt w]
    puts $out [format "%-32s %8s %10s %10s  %s" gate sinks before_ns after_ns change]
    foreach gate [clock_gates] {
        if {[gate_clock_arrival $gate GCLK] eq ""} continue
        set times {}
        foreach iterm [tree_sinks [[$gate findITerm GCLK] getNet]] {
            set name [pin_name $iterm]
            if {[dict exists $macro_pins $name]} continue
            if {[dict exists $::arrivals clk_core slow $name]} {
                lappend times [dict get $::arrivals clk_core slow $name]
            }
        }
        set before [mean $times]
        set now $before
        set steps 0
        lassign [$gate getLocation] x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        if {$now - $reference > $::env(CLOCK_MATCH)} {
            set now [advance_gate $gate $now $reference]
            set steps -1
        }
        while {$reference - $now > $::env(CLOCK_MATCH) && $steps >= 0 && $steps < 8} {
            set start [gate_clock_arrival $gate GCLK]
            set net [[$gate findITerm CLK] getNet]
            set name [string map {\\ {} / _ . _ [ _ ] _} [$gate getName]]
            insert_buffer -buffer_cell $::env(GATE_DELAY_CELL) -net [$net getName] \
                -load_pins [list [sta::find_pin "[$gate getName]/CLK"]] \
                -buffer_name ${name}_delay_$steps -net_name ${name}_delay_net_$steps -location $location
            estimate_parasitics -placement
            set now [expr {$now + [gate_clock_arrival $gate GCLK] - $start}]
            incr steps
        }
        set action [expr {$steps < 0 ? "moved up" : "$steps buffers"}]
        set line [format "%-32s %8d %10.3f %10.3f  %s" [$gate getName] [llength $times] $before $now $action]
        puts $out $line
        puts "gate $line"
    }
    puts $out [format "\nclk_core registers' mean before balancing %.3f ns at slow" $reference]
    close $out
}
balance_gates
puts "cts: [remove_idle_buffers] idle clock buffers removed"
detailed_placement
estimate_parasitics -placement


# SRAM clock lead
# The tree builder balances each SRAM with its bank's flops. The SRAM clock
# pins move up their branch to the net whose slow arrival lies closest to
# SRAM_CLOCK_LEAD before the mean of the bank's flops, which eases hold at
# the SRAM inputs and gives the read path that much more time, as long as
# the skew over all clk_core sinks stays under CLOCK_SKEW_LIMIT.
set lead_target $::env(SRAM_CLOCK_LEAD)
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
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            set branch [linsert $branch 0 $net]
            break
        }
        set branch [linsert $branch 0 $net]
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

    # Arrival on each net of the branch, at the input of its next buffer
    # The lead stays inside the skew limit, counted from the latest sink
    set wanted [expr {max($flops_mean - $lead_target, $latest - $::env(CLOCK_SKEW_LIMIT) + 0.1)}]
    set best ""
    set best_error 0
    set index 0
    foreach net $branch {
        if {$index < [llength $branch] - 1} {
            set next [driver_of [lindex $branch [expr {$index + 1}]]]
            set vertex [lindex [[sta::find_pin "[[$next getInst] getName]/A"] vertices] 0]
            set time [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk_core slow]]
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
    lappend lead_rows [list [$macro getName] $clock_pins $flops_mean $old_time]
}
puts "cts: [remove_idle_buffers] idle clock buffers removed"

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

# Constraints on the built trees
# Port budgets follow the mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup, then hold with a small margin, at both corners
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

global_connect
save_stage $::env(FLOW_OUT)

report_stage cts
stage_end
