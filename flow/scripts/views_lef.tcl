# Abstract LEF of the final block, before views_antenna.py adds the antenna figures

source $::env(FLOW_SCRIPTS)/load.tcl
stage_start views_lef

read_db $::env(FLOW_IN)
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)
stage_end
