# Antenna repair, fill, final database, netlist and DEF, reports on extracted parasitics

source $::env(FLOW_SCRIPTS)/load.tcl
stage_start finish

# Antenna repair and fill need no timing, so the SDC is read only once the
# extraction is, for the reports
set ::clock_tree_built 1
load_stage $::env(FLOW_IN) 0
set reports $::env(FLOW_REPORTS)

# Antenna repair
# Each round puts diodes on the nets that still break the rule and routes
# them again.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $reports/finish_drc.rpt -verbose 1]
set antenna_nets [check_antennas -report_file $reports/antenna_route.rpt]
set round 0
while {$antenna_nets > 0 && $round < $::env(ANTENNA_ROUNDS)} {
    repair_antennas $::env(DIODE_CELL) -iterations 1 -ratio_margin 10
    detailed_route {*}$route_args
    incr round
    set antenna_nets [check_antennas -report_file $reports/antenna_round_$round.rpt]
}
set antenna_nets [check_antennas -report_file $reports/antenna.rpt]
set violations [route_violations [expr {$round ? "$reports/finish_drc.rpt" : "$reports/route_drc.rpt"}]]

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Final views
# The database and the DEF are written before extraction, which drops the
# router's patches.
set final $::env(FLOW_OUT)
save_stage $final
write_def [file rootname $final].def
write_verilog [file rootname $final].v

# Reports on extracted parasitics
# final.spef holds the nominal extraction for hand-off; the reports read
# each corner's own, and then the SDC, as sign-off does.
extract_corners [file rootname $final]
read_corner_spefs [file rootname $final]
read_constraints $::env(FLOW_SDC)
free_scan_enable
set_propagated_clock [all_clocks]
report_stage route
wire_summary $reports/route_wires.txt
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Design-rule margins
# The pins closest to their slew and capacitance limits, as a fraction of the
# limit, at each corner. The timer ranks pins by slack, so the fractions are
# taken from its 200 least-slack pins of each kind.
set out [open $reports/design_rules.txt w]
puts $out [format "%-6s %-12s %-48s %8s %8s %8s" corner check pin limit value fraction]
foreach scene {slow fast} {
    foreach check {max_slew max_capacitance} {
        sta::redirect_string_begin
        report_check_types -$check -max_count 200 -digits 4 -scenes $scene
        set text [sta::redirect_string_end]
        set rows {}
        foreach line [split $text \n] {
            if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)} $line -> pin limit value]} {
                lappend rows [list $pin $limit $value [expr {$value / $limit}]]
            }
        }
        if {![llength $rows]} {
            error "no $check pins read at $scene"
        }
        foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 19] {
            lassign $row pin limit value fraction
            puts $out [format "%-6s %-12s %-48s %8.4f %8.4f %8.3f" $scene $check $pin $limit $value $fraction]
        }
    }
}
close $out

set out [open $reports/route_summary.txt w]
puts $out "router violations $violations"
puts $out "antenna rounds $round"
puts $out "nets breaking the antenna rule $antenna_nets"
close $out
puts "finish: $violations router violations, $antenna_nets antenna nets after $round rounds"
stage_end
