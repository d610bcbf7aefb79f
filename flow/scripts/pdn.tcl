# Power grid: Metal1 rails, Metal5 straps across the SRAMs, TopMetal1 straps and pins

source $::env(FLOW_SCRIPTS)/load.tcl
stage_start pdn

load_stage $::env(FLOW_IN)

# Supply connections
# VDDARRAY! is the SRAM array supply, on the block's single VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The block pins are the TopMetal1 straps. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer Metal5 -width $::env(PDN_M5_WIDTH) \
    -pitch $::env(PDN_M5_PITCH) -offset [expr {$::env(PDN_M5_PITCH) / 4}] \
    -spacing [expr {$::env(PDN_M5_PITCH) / 2 - $::env(PDN_M5_WIDTH)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) \
    -pitch $::env(PDN_TM1_PITCH) -offset [expr {$::env(PDN_TM1_PITCH) / 4}] \
    -spacing [expr {$::env(PDN_TM1_PITCH) / 2 - $::env(PDN_TM1_WIDTH)}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The macros' supply pins run upright on Metal4 over their whole height. The
# core's Metal5 straps cross them at half the strap pitch, which is less than
# the height of each pin segment (VDD! 47 um, VDDARRAY! 84 um).
set sram_masters {}
foreach inst [block_instances] {
    lappend sram_masters [[$inst getMaster] getName]
}
define_pdn_grid -macro -name sram -cells [lsort -unique $sram_masters] \
    -voltage_domains CORE -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# The grid and every macro must be connected; the cells are checked once placed
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage $::env(FLOW_OUT)
stage_end
