# Hold endpoints by class in one mode at one corner, for the hold closure report

source flow/scripts/load.tcl
source checks/hold_classes.tcl

set database $::env(HOLD_DB)
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
set change [expr {[info exists ::env(HOLD_CHANGE)] ? $::env(HOLD_CHANGE) : "none"}]
set output $::env(HOLD_OUT)
foreach file [concat $database $spef $::env(HOLD_SDC)] {
    if {![file exists $file]} {
        error "no file $file"
    }
}

# Design, constraints and parasitics
# One corner a session: with several corners loaded, the fast figures pick up
# slow delays.
set ::clock_tree_built 1
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $database

# Parasitics come before the SDC, as in sign-off: at_mean_arrival picks its
# reference registers while the SDC is read, and on unannotated arrivals it
# picked one that put res_data[6]'s output hold 16 ps above sign-off's (route-10).
if {$spef ne ""} {
    read_parasitics $spef
    set parasitics "extracted, [file tail $spef]"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer $::env(CLOCK_MIN_ROUTING_LAYER)
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
read_constraints $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

proc mean {values} {
    if {![llength $values]} {
        error "a mean of no values"
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Rising clock arrival at every register and SRAM, by clock port
proc clock_arrivals {} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        dict lappend found [clock_port $inst] [list [plain_name $inst] [get_property $pin arrival_max_rise]]
    }
    foreach inst [block_instances] {
        set pin [get_pins [$inst getName]/A_CLK]
        dict lappend found sram [list [plain_name $inst] [get_property $pin arrival_max_rise]]
    }
    return $found
}

# Lead of each SRAM clock pin over the mean of its bank's registers
proc sram_leads {} {
    set arrivals [clock_arrivals]
    set leads {}
    foreach entry [dict get $arrivals sram] {
        lassign $entry macro time
        set bank [lindex [split $macro /] 0]/
        set flop_times {}
        foreach flop [dict get $arrivals clk_core] {
            if {[string first $bank [lindex $flop 0]] == 0} {
                lappend flop_times [lindex $flop 1]
            }
        }
        dict set leads $macro [expr {[mean $flop_times] - $time}]
    }
    return $leads
}

proc port_mean {arrivals port} {
    return [mean [lmap entry [dict get $arrivals $port] {lindex $entry 1}]]
}

# Delay of the chain of root delay cells that the clock-tree stage put at a port
proc root_delay {clock} {
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    set first ""
    set last ""
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match ${clock}_delay_* [plain_name [$iterm getInst]]]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1} break
        set inst [lindex $loads 0]
        if {$first eq ""} { set first $inst }
        set last $inst
        set net [[$inst findITerm X] getNet]
    }
    if {$first eq ""} { return 0.0 }
    return [expr {[get_property [get_pins [$last getName]/X] arrival_max_rise]
                  - [get_property [get_pins [$first getName]/A] arrival_max_rise]}]
}

set before [clock_arrivals]
set measures [list \
    sram_lead_ns [mean [dict values [sram_leads]]] \
    clk_tdc_offset_ns [expr {[port_mean $before clk_tdc] - [port_mean $before clk_core]}] \
    clk_rd_offset_ns [expr {[port_mean $before clk_rd] - [port_mean $before clk_core]}] \
    clk_tdc_root_ns [root_delay clk_tdc] \
    clk_rd_root_ns [root_delay clk_rd]]

# Changes to be costed, one or more joined by +
# Source latency at a port moves one tree and the port budgets that count
# from its mean arrival. OpenSTA ignores set_clock_latency on a pin of a
# propagated clock, so the SRAM clock pins are moved by annotating the last
# wire into them, twice, since derates apply to the annotated delay too.
foreach one [split $change +] {
    switch $one {
        none {}
        tdc_early { set_clock_latency -source -0.3 [get_ports clk_tdc] }
        tdc_late { set_clock_latency -source 0.3 [get_ports clk_tdc] }
        no_rd_root { set_clock_latency -source [expr {-[dict get $measures clk_rd_root_ns]}] [get_ports clk_rd] }
        no_multicycle {
            set_multicycle_path -hold -end 0 -from [get_cells link/lane_*] -to [get_cells converter/hold_word*]
        }
        no_sram_lead {
            set wires {}
            foreach inst [block_instances] {
                foreach pin {A_CLK B_CLK} {
                    set load [get_pins [$inst getName]/$pin]
                    set driver [lindex [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"] 0]
                    set delay [expr {[get_property $load arrival_max_rise] - [get_property $driver arrival_max_rise]}]
                    dict set wires [plain_name $inst] $pin [list $driver $load $delay]
                }
            }
            foreach step {1 2} {
                dict for {macro lead} [sram_leads] {
                    dict for {pin wire} [dict get $wires $macro] {
                        lassign $wire driver load delay
                        set delay [expr {$delay + $lead}]
                        set_assigned_delay -net -from $driver -to $load $delay
                        dict set wires $macro $pin [list $driver $load $delay]
                    }
                }
            }
            lappend measures sram_lead_after_ns [mean [dict values [sram_leads]]]
        }
        default { error "unknown change $one" }
    }
}

# Worst hold path of every endpoint, by class
set classes {}
set seen {}
foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
    set end_pin [get_property $path endpoint]
    set name [get_full_name $end_pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set slack [get_property $path slack]
    set start [timer_end [get_property $path startpoint]]
    set end [timer_end $end_pin]
    set class [hold_class $start $end]
    if {![dict exists $classes $class]} {
        dict set classes $class [list 0 0 "" 0.0 ""]
    }
    lassign [dict get $classes $class] count failing worst total worst_end
    incr count
    if {$slack < 0} {
        incr failing
        set total [expr {$total + $slack}]
    }
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end "[end_name $start] > [end_name $end]"
    }
    dict set classes $class [list $count $failing $worst $total $worst_end]
}

# Trial hold repair at this corner alone, to cost a change in cells
if {[info exists ::env(HOLD_REPAIR_MARGIN)]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set old_cells {}
    foreach inst [$block getInsts] {
        dict set old_cells [$inst getName] 1
    }
    repair_timing -hold -hold_margin $::env(HOLD_REPAIR_MARGIN)
    set added 0
    set added_area 0.0
    foreach inst [$block getInsts] {
        if {[dict exists $old_cells [$inst getName]]} continue
        set master [$inst getMaster]
        incr added
        set added_area [expr {$added_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    lappend measures repair_cells $added repair_area_um2 $added_area \
        repair_worst_ns [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# One row a class
set temporary $output.tmp
set out [open $temporary w]
puts $out "# hold endpoints of $database, mode $mode, corner $corner, parasitics $parasitics, change $change"
dict for {key value} $measures {
    puts $out [format "measure %s %.3f" $key $value]
}
puts $out "# class endpoints failing worst_ns tns_ns worst_path"
foreach class [hold_class_sort [dict keys $classes]] {
    lassign [dict get $classes $class] count failing worst total worst_end
    puts $out [format "class %s %d %d %.3f %.3f %s" $class $count $failing $worst $total $worst_end]
}
close $out
file rename -force $temporary $output
puts "hold report: [dict size $seen] endpoints in [dict size $classes] classes, $output"
