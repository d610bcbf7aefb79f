# Port buffers and global placement

source $::env(FLOW_SCRIPTS)/load.tcl
stage_start global_place

load_stage $::env(FLOW_IN)

# Port buffers
# buffer_ports leaves out inputs under case analysis, so scan_en gets its
# buffer by hand.
buffer_ports -inputs -outputs
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
if {[llength [$scan_enable getITerms]] > 1} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$scan_enable getName] -buffer_name scan_en_input
}

# Global placement
global_placement -density $::env(PLACE_DENSITY) -timing_driven \
    -pad_left 1 -pad_right 1

# Tie cells
# The floorplan gave every constant load its own tie cell, mostly the RESET_B
# pins of the flops. Loads close together now share one, up to the Liberty
# fanout limit of 8, which saves about 5,000 cells. SRAM pins get at most 4 to
# a tie, because 8 break their 0.38 ns slew limit, and the resizer leaves
# constant nets alone.
proc share_ties {master_name port_name max_loads max_macro_loads} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set loads {}
    set old_ties {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        set net [[$inst findITerm $port_name] getNet]
        # Ties on an output port stay as they are
        if {$net ne "NULL" && [llength [$net getBTerms]]} continue
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm getInst] ne $inst} {
                    lassign [$iterm getAvgXY] found x y
                    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
                    lappend loads [list $x $y $iterm]
                }
            }
        }
        lappend old_ties $inst
    }

    # Rows of 20 um, walked in alternate directions, cut into groups
    set row [expr {20 * [$block getDbUnitsPerMicron]}]
    set cell_loads {}
    set macro_loads {}
    foreach load $loads {
        lassign $load x y iterm
        set band [expr {$y / $row}]
        set along [expr {$band % 2 ? -$x : $x}]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_loads [list $band $along $x $y $iterm]
        } else {
            lappend cell_loads [list $band $along $x $y $iterm]
        }
    }
    set groups {}
    foreach keyed [list $cell_loads $macro_loads] size [list $max_loads $max_macro_loads] {
        set keyed [lsort -integer -index 1 $keyed]
        set keyed [lsort -integer -index 0 $keyed]
        for {set first 0} {$first < [llength $keyed]} {incr first $size} {
            lappend groups [lrange $keyed $first [expr {$first + $size - 1}]]
        }
    }

    foreach inst $old_ties {
        set net [[$inst findITerm $port_name] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }

    set count 0
    foreach group $groups {
        set name [format "tie_%s_%d" [string range $master_name 7 end] $count]
        set tie [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$tie findITerm $port_name] connect $net
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load band along x y iterm
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        # At the load nearest the group's centre, which is never in a keep-out
        set centre_x [expr {$sum_x / [llength $group]}]
        set centre_y [expr {$sum_y / [llength $group]}]
        set best ""
        foreach load $group {
            lassign $load band along x y iterm
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set tie_x $x
                set tie_y $y
            }
        }
        $tie setLocation $tie_x $tie_y
        $tie setPlacementStatus PLACED
        incr count
    }
    puts "ties: [llength $loads] loads of $master_name now on $count cells, were [llength $old_ties]"
}

foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    share_ties {*}$tie 8 4
}
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage $::env(FLOW_OUT)
stage_end
