# Clock insertion and skew at one corner, over every register and SRAM clock pin

source checks/common.tcl

set corner $::env(CHECK_CORNER)
load_design clocks/$corner $::env(CHECK_DESIGN) $corner $::env(CHECK_SDC)
set block [ord::get_db_block]

# Parasitics: extracted once the design is routed, else estimated from placement
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

    # The rules hold one model, so the corner's capacitance is scaled as the
    # flow scales it for its own SPEF; sign-off's parasitics agree with that
    foreach {name factor} $::corner_cap_factors {
        if {$name eq $corner} {
            adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
        }
    }
    set spef $::env(CHECK_OUT)/clocks_$corner.spef
    write_spef $spef
    read_spef $spef

    # The timer drops a net whose pins it can't find in the SPEF, with only a warning
    tee -variable annotation -quiet { report_parasitic_annotation }
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        report_item parasitics/$corner 0 "no count in the annotation report"
        finish
    }
    report_item parasitics/$corner [expr {$partial == 0}] "extracted, $partial nets partly annotated"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    report_item parasitics/$corner 1 "estimated from placement, the design has no wires"
}

# Insertion and skew are nominal figures, so the SDC's derates are taken out
unset_timing_derate
set_propagated_clock [all_clocks]

# Rising-edge arrival at every sink, by clock
set arrivals {}
set unclocked {}
set unbuffered {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        lappend unclocked $name
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    foreach clock $clocks {
        dict lappend arrivals [get_name $clock] [list $name $arrival]
    }
    if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} {
        dict lappend unbuffered [get_name [lindex $clocks 0]] $name
    }
}
set counts {}
dict for {clock sinks} $arrivals {
    lappend counts "$clock [llength $sinks]"
}
report_item sinks/$corner [expr {![llength $unclocked]}] \
    [string trim "[join $counts {, }]; [llength $unclocked] unclocked [lrange $unclocked 0 2]"]

# Count, earliest, latest and mean arrival, with the latest sink
proc spread {sinks} {
    set values [lmap sink $sinks {lindex $sink 1}]
    set latest [lindex [lsort -real -index 1 $sinks] end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
                $mean [lindex $latest 0]]
}

set means {}
foreach clock {clk_core clk_tdc clk_rd} {
    if {![dict exists $arrivals $clock]} {
        report_item tree/$clock/$corner 0 "no sinks"
        continue
    }
    lassign [spread [dict get $arrivals $clock]] count earliest latest mean slowest
    dict set means $clock $mean
    set direct [expr {[dict exists $unbuffered $clock] ? [llength [dict get $unbuffered $clock]] : 0}]
    report_item tree/$clock/$corner [expr {!$direct}] \
        [format "%d sinks, %d on the clock port's own net, insertion %.3f ns, skew %.3f ns, mean %.3f ns" \
             $count $direct $latest [expr {$latest - $earliest}] $mean]
    if {$clock eq "clk_tdc"} continue

    report_item insertion/$clock/$corner [expr {$latest <= 2.7}] \
        [format "%.3f ns, limit 2.7, latest %s" $latest $slowest]
    report_item skew/$clock/$corner [expr {$latest - $earliest <= 0.5}] \
        [format "%.3f ns, limit 0.5, arrivals %.3f to %.3f ns" [expr {$latest - $earliest}] $earliest $latest]
}

# clk_tdc against clk_core, mean to mean
if {[dict exists $means clk_tdc] && [dict exists $means clk_core]} {
    set tdc [dict get $means clk_tdc]
    set core [dict get $means clk_core]
    report_item tdc_insertion/$corner [expr {abs($tdc - $core) <= 0.3}] \
        [format "clk_tdc mean %.3f ns, clk_core mean %.3f ns, difference %+.3f, limit 0.3" \
             $tdc $core [expr {$tdc - $core}]]
} else {
    report_item tdc_insertion/$corner 0 "clk_tdc or clk_core has no sinks"
}

# SRAM clock pins against the mean of their bank's flops, the sinks that share
# the first level of the instance path (bank[k].update)
set leads {}
set alone {}
if {[dict exists $arrivals clk_core]} {
    set sinks [dict get $arrivals clk_core]
    foreach sink $sinks {
        lassign $sink name arrival
        if {![regexp {^([^/]+)/.*/[AB]_CLK$} $name -> bank]} continue
        set flops {}
        foreach other $sinks {
            set other_name [lindex $other 0]
            if {[string first $bank/ $other_name] == 0 && ![regexp {/[AB]_CLK$} $other_name]} {
                lappend flops $other
            }
        }
        if {![llength $flops]} {
            lappend alone $name
            continue
        }
        lassign [spread $flops] count earliest latest mean
        lappend leads [list $name [expr {$mean - $arrival}]]
    }
}
if {![llength $leads] || [llength $alone]} {
    report_item sram_lead/$corner 0 \
        "[llength $leads] SRAM clock pins with bank flops, [llength $alone] without [lrange $alone 0 2]"
} else {
    set values [lmap lead $leads {lindex $lead 1}]
    set least [lindex [lsort -real -index 1 $leads] 0]
    report_item sram_lead/$corner [expr {[lindex $least 1] >= 0}] \
        [format "%.3f to %.3f ns over %d pins, plan about 0.2 at slow, least at %s" \
             [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values] \
             [lindex $least 0]]
}

# Uncommon clock path of the worst register-to-register path: setup at slow,
# hold at fast. Each clock path is traced from the clock pin back to the port,
# and the uncommon delay is what both paths take after the last shared pin.
proc clock_pins_of {cell} {
    return [get_pins -quiet -of_objects $cell -filter "direction==input && name=~*CLK*"]
}

proc clock_path {pin} {
    set pins [list $pin]
    while {1} {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {![llength $drivers]} break
        set input ""
        foreach candidate [get_pins -of_objects [get_cells -of_objects [lindex $drivers 0]] -filter "direction==input"] {
            if {[get_name $candidate] in {A CLK}} { set input $candidate }
        }
        if {$input eq ""} break
        lappend pins [lindex $drivers 0] $input
        set pin $input
    }
    return [lreverse $pins]
}

set side [expr {$corner eq "slow" ? "max" : "min"}]
set found 0
# Path objects don't outlive later timing queries, so their ends are read first
set ends {}
foreach path [find_timing_paths -path_delay $side -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_property $path startpoint] [get_property $path endpoint] [get_property $path slack]]
}
foreach entry $ends {
    lassign $entry start end slack
    if {[llength [get_ports -quiet [get_full_name $start]]] || [llength [get_ports -quiet [get_full_name $end]]]} continue
    set launch [clock_pins_of [get_cells -of_objects $start]]
    set capture [clock_pins_of [get_cells -of_objects $end]]
    if {![llength $launch] || ![llength $capture]} continue
    set launch_path [clock_path [lindex $launch 0]]
    set capture_path [clock_path [lindex $capture 0]]
    set common ""
    set depth 0
    foreach a $launch_path b $capture_path {
        if {$a eq "" || $b eq "" || [get_full_name $a] ne [get_full_name $b]} break
        set common $a
        incr depth
    }
    if {$common eq ""} continue
    set at_common [get_property $common arrival_max_rise]
    set uncommon [expr {[get_property [lindex $launch 0] arrival_max_rise] - $at_common \
                            + [get_property [lindex $capture 0] arrival_max_rise] - $at_common}]
    report_item uncommon/$corner 1 [format "%s path %s to %s, slack %.3f ns, shared to %s, uncommon clock delay %.3f ns (%d and %d clock pins after it)" \
        [expr {$side eq "max" ? "setup" : "hold"}] [get_full_name $start] [get_full_name $end] \
        $slack [get_full_name $common] $uncommon \
        [expr {[llength $launch_path] - $depth}] [expr {[llength $capture_path] - $depth}]]
    set found 1
    break
}
if {!$found} {
    report_item uncommon/$corner 0 "no register-to-register path with traced clock paths among the worst 200"
}

finish
