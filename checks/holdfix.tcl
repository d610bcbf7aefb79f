# Hold-fix cell area by class, against 8% of the standard-cell area

source checks/common.tcl
source checks/hold_classes.tcl

# Timed at fast, with scan_en left free as the flow's repair saw it, so that
# the cells on shift paths find their paths too
set ::clock_tree_built 1
load_design holdfix_area $::env(CHECK_DESIGN) fast $::env(CHECK_SDC)
if {[llength [get_ports -quiet scan_en]]} {
    free_scan_enable
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics: the fast SPEF of a routed design, else estimated from placement
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne ""} {
    if {![file exists $spef]} {
        report_item holdfix_area 0 "no file $spef"
        finish
    }
    if {[catch {read_parasitics $spef} message]} {
        report_item holdfix_area 0 $message
        finish
    }
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# Ends of a cell's net through buffers, inverters and delay cells
proc sinks_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_repeater $inst]} {
            lappend found [path_end $inst [[$iterm getMTerm] getName]]
            continue
        }
        set out [$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend found {*}[sinks_of [$out getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [port_end [$bterm getName]]
    }
    return $found
}

proc source_of {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [port_end [[lindex [$net getBTerms] 0] getName]]
        }
        set driver [net_driver $net]
        if {$driver eq ""} break
        if {![is_repeater $driver]} {
            return [path_end $driver Q]
        }
        set net [[$driver findITerm A] getNet]
    }
    return [port_end ""]
}

# Whether a net, followed up through repeaters to the register behind it,
# feeds other pins on the way, which is what gets a scan hop its isolation buffer
proc feeds_others {net} {
    set shared 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return 0 }
            set shared 1
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads > 1} { set shared 1 }
        set driver [net_driver $net]
        if {$driver eq ""} { return 0 }
        if {![is_repeater $driver]} { return $shared }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc output_sinks {inst} {
    set out [$inst findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} { return {} }
    return [sinks_of [$out getNet]]
}

proc first_names {names} {
    return [expr {[llength $names] ? " ([join [lrange $names 0 2] {, }])" : ""}]
}

# Standard cells and hold-fix cells. Repair names its hold buffers holdN, and
# any other delay cell counts too unless it delays a clock. The scan hop
# isolation buffers form a class of their own. Spare cells are skipped and
# count in neither area, so that they can't raise the budget.
set cell_area 0.0
set candidates {}
set isolation {}
set buffers {}
set odd {}
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap|antennanp)} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[is_spare $inst]} {
        incr spare_count
        set spare_area [expr {$spare_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set isolating [is_scan_isolation $inst]
    set named [regexp {(^|/)hold\d+$} [plain_name $inst]]
    set delay [string match sg13g2_dlygate* [$master getName]]
    if {($named || $isolating) && ![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        lappend odd "[plain_name $inst] [$master getName]"
    } elseif {$isolating} {
        lappend isolation [list $inst $area]
    } elseif {$named || $delay} {
        lappend candidates [list $inst $area $named]
    } elseif {[string match sg13g2_buf* [$master getName]]} {
        lappend buffers $inst
    }
}

# Isolation buffers: each one alone in front of a scan input, and no buffer
# under another name in front of one from a shared register output. A change
# of their names then fails here rather than dropping them from the count.
# The resizer's own numbered buffers of slew, length, fanout and timing repair
# (wireN, load_slewN, fanoutN, placeN, rebufferN, splitN) are left out of that
# rule and counted apart: in route-9 and route-10, 15 buffers that split a
# long net ended alone in front of a scan input.
set isolation_cells {}
set isolation_area 0.0
set misplaced {}
foreach cell $isolation {
    lassign $cell inst area
    set sinks [output_sinks $inst]
    if {[llength $sinks] == 1 && [lindex $sinks 0 2] eq "SCD"} {
        set through "isolates [end_name [lindex $sinks 0]]"
    } else {
        set through "not alone in front of a scan input"
        lappend misplaced [plain_name $inst]
    }
    lappend isolation_cells [list [plain_name $inst] [[$inst getMaster] getName] $area scan_isolation $through]
    set isolation_area [expr {$isolation_area + $area}]
}
set unrecognised {}
set repair_buffers {}
foreach inst $buffers {
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL" || [llength [$out getITerms]] != 2 || [llength [$out getBTerms]]} continue
    set sinks [sinks_of $out]
    if {[llength $sinks] == 1 && [lindex $sinks 0 2] eq "SCD" && [feeds_others [[$inst findITerm A] getNet]]} {
        if {[regexp {(^|/)(wire|load_slew|fanout|place|rebuffer|split)\d+$} [plain_name $inst]]} {
            lappend repair_buffers [plain_name $inst]
        } else {
            lappend unrecognised [plain_name $inst]
        }
    }
}

# Class of each cell from the worst hold path through it. A cell that no
# timed path passes takes the first class of its source and each sink.
set hold_cells {}
set clock_delays 0
set timed 0
set by_neighbours 0
set unresolved {}
foreach cell $candidates {
    lassign $cell inst area named
    set sinks [output_sinks $inst]
    if {!$named && [lsearch -regexp -index 2 $sinks {^(CLK|GATE_N|A_CLK|B_CLK)$}] >= 0} {
        incr clock_delays
        continue
    }

    set name [plain_name $inst]
    set paths [find_timing_paths -through [get_pins [$inst getName]/X] -path_delay min]
    if {[llength $paths]} {
        incr timed
        set path [lindex $paths 0]
        set start [timer_end [get_property $path startpoint]]
        set end [timer_end [get_property $path endpoint]]
        foreach side [list $start $end] {
            if {[lindex $side 0] eq "" && [lindex $side 5] eq ""} {
                lappend unresolved $name
            }
        }
        set class [hold_class $start $end]
        set through "[end_name $start] > [end_name $end]"
    } else {
        incr by_neighbours
        set start [source_of [[$inst findITerm A] getNet]]
        set classes [lmap end $sinks {hold_class $start $end}]
        set class [lindex [hold_class_sort [lsort -unique [concat $classes unnamed]]] 0]
        set through "no timed path, neighbours"
    }
    lappend hold_cells [list $name [[$inst getMaster] getName] $area $class $through]
}

report_item holdfix_cells [expr {![llength $odd]}] \
    [string trim [format "%d buffers and delay cells, %d scan hop isolation buffers, %d delay cells on clock nets left out, %d spare cells skipped, %d hold cells of another kind %s" \
                      [llength $hold_cells] [llength $isolation_cells] $clock_delays $spare_count [llength $odd] [lrange $odd 0 2]]]
report_item holdfix_isolation [expr {![llength $misplaced] && ![llength $unrecognised]}] \
    [format "%d scan hop isolation buffers, %.1f um2, %d of them not alone in front of a scan input%s, %d buffers under other names isolating a scan hop%s, %d repair buffers of the resizer alone in front of one%s" \
         [llength $isolation_cells] $isolation_area [llength $misplaced] [first_names $misplaced] \
         [llength $unrecognised] [first_names $unrecognised] \
         [llength $repair_buffers] [first_names $repair_buffers]]
report_item holdfix_sources [expr {![llength $unresolved]}] \
    [string trim [format "%d cells classed by a timed path, %d by their neighbours, %d with a path end that has no clock port %s" \
                      $timed $by_neighbours [llength [lsort -unique $unresolved]] [lrange [lsort -unique $unresolved] 0 2]]]
if {$cell_area == 0} {
    report_item holdfix_area 0 "no standard cells"
    finish
}

# Totals by class
set totals {}
foreach class [concat $hold_class_order unnamed] {
    dict set totals $class {0 0.0}
}
set hold_cells [concat $hold_cells $isolation_cells]
set hold_area 0.0
foreach cell $hold_cells {
    lassign $cell name master area class
    if {![dict exists $totals $class]} {
        dict set totals $class {0 0.0}
    }
    lassign [dict get $totals $class] count sum
    dict set totals $class [list [incr count] [expr {$sum + $area}]]
    set hold_area [expr {$hold_area + $area}]
}
proc share {part whole} {
    return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

# Tables
file mkdir $::env(CHECK_OUT)
set table [open $::env(CHECK_OUT)/holdfix.txt w]
puts $table "# Hold-fix cells of $::env(CHECK_DESIGN) by the class of the hold path each one fixes, and the scan hop isolation buffers"
puts $table "# share: of the hold-fix area; total percent: of the standard-cell area"
puts $table [format "%-24s %6s %9s %7s  %s" class cells area_um2 share label]
foreach class [hold_class_sort [dict keys $totals]] {
    lassign [dict get $totals $class] count sum
    puts $table [format "%-24s %6d %9.1f %6.1f%%  %s" $class $count $sum [share $sum $hold_area] [hold_class_label $class]]
}
set unnamed_area [lindex [dict get $totals unnamed] 1]
set unnamed_share [share $unnamed_area $hold_area]
set percent [share $hold_area $cell_area]
puts $table [format "%-24s %6d %9.1f %6.2f%%  of %.1f um2 of standard cells, limit 8%%" \
                 total [llength $hold_cells] $hold_area $percent $cell_area]
puts $table [format "%-24s %6s %9.1f %6.1f%%  of the hold-fix area, limit 10%%" \
                 unnamed "" $unnamed_area $unnamed_share]
puts $table [format "%-24s %6d %9.1f %7s  skipped, outside every class and the standard-cell area" \
                 spare $spare_count $spare_area ""]
close $table

set listing [open $::env(CHECK_OUT)/holdfix_cells.txt w]
puts $listing [format "# %-30s %-22s %7s %-24s %s" cell master area_um2 class path]
foreach cell [lsort -index 3 $hold_cells] {
    lassign $cell name master area class through
    puts $listing [format "%-32s %-22s %7.2f %-24s %s" $name $master $area $class $through]
}
close $listing

# Verdicts
set parts [lmap class [hold_class_sort [dict keys $totals]] {
    format "%s %.0f" $class [lindex [dict get $totals $class] 1]
}]
report_item holdfix_unnamed [expr {$unnamed_share <= 10.0}] \
    [format "%.1f um2 of %.1f um2 of hold-fix cells in no class, %.1f%%, limit 10%%" \
         $unnamed_area $hold_area $unnamed_share]
report_item holdfix_area [expr {$percent <= 8.0}] \
    [format "%.1f um2 in %d cells, %.2f%% of %.0f um2 of standard cells, limit 8%% (%s)" \
         $hold_area [llength $hold_cells] $percent $cell_area [join $parts {, }]]

finish
