# Worst paths into and out of the change's cells in one mode, setup at slow
# and hold at fast, on the changed database's parasitics
source $::env(FLOW_SCRIPTS)/load.tcl
set ::clock_tree_built 1
load_stage $::env(FLOW_IN) 0
read_corner_spefs [file rootname $::env(FLOW_IN)]
read_constraints $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set flag [get_cells $::env(ECO_FLAG)]
set record [get_pins -of_objects [get_nets eco_record_d15] -filter "direction==input"]
set out [open $::env(FLOW_OUT) w]
foreach {scene side} {slow max fast min} {
    foreach {label points} [list "into the flag" [list -to [get_pins -of_objects $flag -filter "name==D"]] \
                                "from the flag" [list -from [get_pins -of_objects $flag -filter "name==CLK"]] \
                                "into fifo_wr_data\[15\]" [list -to $record]] {
        sta::redirect_string_begin
        report_checks -path_delay $side -scenes $scene {*}$points -format full_clock_expanded \
            -fields {slew capacitance} -digits 3
        puts $out "=== $label, $side at $scene\n[sta::redirect_string_end]"
    }
}
close $out
