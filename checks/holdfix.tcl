# Hold-fix cell area by source, against 8% of the standard-cell area

source checks/common.tcl

read_design holdfix_area $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Pins that a net reaches through buffers, inverters and delay cells
proc sinks_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_repeater $inst]} {
            lappend found $iterm
            continue
        }
        set out [$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend found {*}[sinks_of [$out getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found port:[$bterm getName]
    }
    return $found
}

# The instance behind a net, past buffers, inverters and delay cells, or
# port:NAME where an input port drives it
proc source_of {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return port:[[lindex [$net getBTerms] 0] getName]
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![is_repeater $driver]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# The clock port behind a register, through the tree and its clock gates
proc clock_port {inst} {
    set net NULL
    foreach pin {CLK GATE_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            set net [$iterm getNet]
            break
        }
    }
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} break
        set net [[$driver findITerm [expr {[is_repeater $driver] ? "A" : "CLK"}]] getNet]
    }
    return ""
}

# Standard cells and hold-fix cells. Repair names its hold buffers holdN, and
# any other delay cell counts too unless it delays a clock.
set cell_area 0.0
set hold_cells {}
set odd {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap|antennanp)} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    set named [regexp {(^|/)hold\d+$} [plain_name $inst]]
    set delay [string match sg13g2_dlygate* [$master getName]]
    if {$named && ![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        lappend odd "[plain_name $inst] [$master getName]"
    } elseif {$named || $delay} {
        lappend hold_cells [list $inst $area $named]
    }
}

# Source of each hold-fix cell, by the first kind of endpoint it feeds, in this order
set crossing_flops {_reset/stage|_to_(read|write)/|^converter/(phase_sample|hold_word)|^fifo/res_data}
set sources {sram scan_hop through_bus crossing other}
set totals {}
set unresolved {}
set clock_delays 0
foreach source $sources {
    dict set totals $source {0 0.0}
}
foreach cell $hold_cells {
    lassign $cell inst area named
    set kinds {}
    set out [$inst findITerm X]
    set sinks [expr {[$out getNet] eq "NULL" ? {} : [sinks_of [$out getNet]]}]
    set clocked 0
    foreach sink $sinks {
        if {![string match port:* $sink] && [[$sink getMTerm] getName] in {CLK GATE_N A_CLK B_CLK}} {
            set clocked 1
        }
    }
    if {$clocked && !$named} {
        incr clock_delays
        continue
    }
    foreach sink $sinks {
        if {[string match port:* $sink]} {
            lappend kinds other
            continue
        }
        set target [$sink getInst]
        set name [plain_name $target]
        set pin [[$sink getMTerm] getName]
        if {[[$target getMaster] isBlock]} {
            lappend kinds sram
        } elseif {[regexp {^sg13g2_dl[hl]} [[$target getMaster] getName]] && $pin eq "D"} {
            lappend kinds scan_hop
        } elseif {$pin eq "SCD" && [string match port:* [source_of [[$inst findITerm A] getNet]]]} {
            # A chain's first flop, fed from its scan_in port: no hop between clocks
            lappend kinds other
        } elseif {$pin eq "SCD"} {
            set launch [source_of [[$inst findITerm A] getNet]]
            set launch_clock [expr {$launch eq "" ? "" : [clock_port $launch]}]
            set capture_clock [clock_port $target]
            if {$launch_clock eq "" || $capture_clock eq ""} {
                lappend unresolved [plain_name $inst]
            }
            lappend kinds [expr {$launch_clock ne $capture_clock ? "scan_hop" : "other"}]
        } elseif {[regexp {^thru/stage1_} $name]} {
            lappend kinds through_bus
        } elseif {[regexp $crossing_flops $name]} {
            lappend kinds crossing
        } else {
            lappend kinds other
        }
    }
    foreach source $sources {
        if {$source in $kinds || $source eq "other"} break
    }
    lassign [dict get $totals $source] count sum
    dict set totals $source [list [incr count] [expr {$sum + $area}]]
}

report_item holdfix_cells [expr {![llength $odd]}] \
    [string trim [format "%d buffers and delay cells, %d delay cells on clock nets left out, %d hold cells of another kind %s" \
                      [expr {[llength $hold_cells] - $clock_delays}] $clock_delays [llength $odd] [lrange $odd 0 2]]]
report_item holdfix_sources [expr {![llength $unresolved]}] \
    [string trim "[llength $unresolved] scan hops with no clock port found [lrange $unresolved 0 2]"]
if {$cell_area == 0} {
    report_item holdfix_area 0 "no standard cells"
    finish
}

# Table and verdict
file mkdir $::env(CHECK_OUT)
set table [open $::env(CHECK_OUT)/holdfix.txt w]
puts $table "# Hold-fix cells of $::env(CHECK_DESIGN) by the endpoints they feed, areas in um2"
puts $table [format "%-12s %6s %10s %8s" source cells area_um2 percent]
set hold_area 0.0
set hold_count 0
foreach source $sources {
    lassign [dict get $totals $source] count sum
    set hold_area [expr {$hold_area + $sum}]
    incr hold_count $count
    puts $table [format "%-12s %6d %10.1f %8.2f" $source $count $sum [expr {100.0 * $sum / $cell_area}]]
}
puts $table [format "%-12s %6d %10.1f %8.2f" total $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
puts $table [format "%-12s %6s %10.1f %8.2f" budget "" [expr {0.08 * $cell_area}] 8.0]
puts $table [format "%-12s %6s %10.1f" std_cells "" $cell_area]
close $table

set percent [expr {100.0 * $hold_area / $cell_area}]
set parts [lmap source $sources {format "%s %.0f" $source [lindex [dict get $totals $source] 1]}]
report_item holdfix_area [expr {$percent <= 8.0}] \
    [format "%.1f um2 in %d cells, %.2f%% of %.0f um2 of standard cells, limit 8%% (%s)" \
         $hold_area $hold_count $percent $cell_area [join $parts {, }]]

finish
