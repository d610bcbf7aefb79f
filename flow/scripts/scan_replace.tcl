# Scan flops: every sg13g2_dfrbp* flop becomes its sg13g2_sdfrbp* twin
#
# This runs before the power grid, because OpenROAD's scan_replace crashes on
# IHP once the grid exists. SCE goes to scan_en and SCD to the flop's own Q
# until the chains are stitched after placement.

source $::env(FLOW_SCRIPTS)/load.tcl
stage_start scan

read_libraries
read_db $::env(FLOW_IN)

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives no net"
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set swapped 0
foreach inst $flops {
    set name [$inst getName]
    set plain [[$inst getMaster] getName]
    set twin [find_master [string map {sg13g2_dfrbp sg13g2_sdfrbp} $plain]]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]

    # Connections by pin name
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    if {![dict exists $nets Q]} {
        set q_net [odb::dbNet_create $block ${name}_q]
        dict set nets Q $q_net
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect [dict get $nets Q]
    $scan_flop setOrient $orient
    $scan_flop setLocation $x $y
    $scan_flop setPlacementStatus $status
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
        incr left
    }
}
puts "scan: $swapped flops replaced, $left plain flops left"
if {$left} {
    error "plain flops are left"
}

# The new instances must read their constraints as before
read_constraints $::env(FLOW_SDC)
check_setup

save_stage $::env(FLOW_OUT)
stage_end
