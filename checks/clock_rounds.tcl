# Clock sink arrivals of one routed database at the slow corner, for the table
# of clk_core's tree after detailed routing and after each post-route round.
# Writes one line a sink: clock, pin, arrival without and with the SDC's
# derates, and the instance and cell that drive the sink's clock net.

source checks/common.tcl

load_design clock_rounds $::env(CHECK_DESIGN) slow $::env(CHECK_SDC)
# A globally routed stage has no SPEF and is estimated from its routes, with
# the slow corner's capacitance factor as the flow applies it
if {$::env(CHECK_SPEF) eq "global"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -global_routing
} elseif {![file exists $::env(CHECK_SPEF)]} {
    report_item clock_rounds 0 "no file $::env(CHECK_SPEF)"
    finish
} else {
    read_spef $::env(CHECK_SPEF)
}
set_propagated_clock [all_clocks]

# Both figures for each sink, the derated one first
set sinks {}
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    dict set sinks [get_full_name $pin] [list [get_name [lindex $clocks 0]] [get_property $pin arrival_max_rise]]
}
unset_timing_derate

set out [open $::env(CHECK_TSV) w]
puts $out "clock\tpin\tnominal_ns\tderated_ns\tleaf\tleaf_cell"
dict for {name entry} $sinks {
    lassign $entry clock derated
    set pin [get_pins $name]
    set nominal [get_property $pin arrival_max_rise]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set leaf [expr {[llength $driver] ? [get_full_name [get_cells -of_objects $driver]] : "port"}]
    set cell [expr {[llength $driver] ? [get_property [get_cells -of_objects $driver] ref_name] : "-"}]
    puts $out [format "%s\t%s\t%.4f\t%.4f\t%s\t%s" $clock $name $nominal $derated $leaf $cell]
}
close $out
report_item clock_rounds 1 "[dict size $sinks] sinks written to $::env(CHECK_TSV)"
finish
