# Electrical repair, detailed placement, setup repair at both corners, reports

source $::env(FLOW_SCRIPTS)/load.tcl
stage_start place

load_stage $::env(FLOW_IN)
estimate_parasitics -placement

# Slew, capacitance and fanout
repair_design -slew_margin $::env(DRV_MARGIN) -cap_margin $::env(DRV_MARGIN) -verbose

# Legal placement
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Setup only: hold is repaired once the clock trees are built
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# New cells on the supplies, and every cell on the grid
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage $::env(FLOW_OUT)

# Reports, with scan_en held at 0 again as in the functional SDC
set_case_analysis 0 [get_ports scan_en]
set reports $::env(FLOW_REPORTS)
file mkdir $reports

report_slack place

# Cells and area by unit, from the instance path. Cells that the flow added
# (port, repair and hold buffers, ties) sit at the top level.
set units {}
set units_area {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    dict incr units $unit
    if {![dict exists $units_area $unit]} { dict set units_area $unit 0.0 }
    dict set units_area $unit [expr {[dict get $units_area $unit] + $area}]
}
set table [open $reports/place_units.txt w]
puts $table [format "%-22s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $units]] {
    puts $table [format "%-22s %8d %12.0f" $unit [dict get $units $unit] [dict get $units_area $unit]]
}
close $table

report_wns > $reports/place_wns.txt
report_tns >> $reports/place_wns.txt
check_setup -verbose > $reports/place_check_setup.txt
tee -file $reports/place_area.txt {report_design_area}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt

stage_end
