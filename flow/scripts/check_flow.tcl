# Flow check after global placement, in one mode (CHECK_SDC): every constraint
# matches, no endpoint is unconstrained, macros are legal and on the grid.

source $::env(FLOW_SCRIPTS)/load.tcl

set failures 0

read_libraries
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
regexp {([^.]+)\.sdc$} [file tail $::env(CHECK_SDC)] -> mode

# Constraints as sign-off reads them
set sdc_ok [expr {![catch {read_constraints $::env(CHECK_SDC)} message]}]
report_item $mode/constraints $sdc_ok [expr {$sdc_ok ? "every query matches" : $message}]

if {$sdc_ok} {
    tee -variable setup_report -quiet { check_setup -verbose }
    set lines {}
    foreach line [split $setup_report "\n"] {
        if {[string trim $line] ne ""} { lappend lines [string trim $line] }
    }
    report_item $mode/check_setup [expr {[llength $lines] == 0}] \
        [expr {[llength $lines] ? [join [lrange $lines 0 5] "; "] : "clean"}]
}

# Macros: placed, fixed, R0 or MX, inside the core and on the manufacturing grid
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [block_instances]
report_item macros/count [expr {[llength $macros] == 8}] "[llength $macros] SRAM instances"
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "status [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend problems "orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend problems "off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
            && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend problems "overlaps [$other getName]"
        }
    }
    report_item macro/$name [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join $problems ", "] : "[$inst getOrient] legal"}]
}

# Supplies: the grid is one piece, and each macro supply pin has a via from
# its Metal4 shape up to a Metal5 strap.
foreach net {VDD VSS} {
    set grid_ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
    report_item supply/$net $grid_ok [expr {$grid_ok ? "grid connected" : $message}]
}

proc via_boxes {net_name} {
    set boxes {}
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getTechVia]
            if {$via eq "NULL"} { set via [$sbox getBlockVia] }
            if {[[$via getBottomLayer] getName] eq "Metal4"} {
                lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return $boxes
}

set vias [dict create VDD [via_boxes VDD] VSS [via_boxes VSS]]
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            report_item supply/[$inst getName]/$pin 0 "not connected"
            continue
        }
        set shapes 0
        set hits 0
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            incr shapes
            foreach via [dict get $vias [$net getName]] {
                lassign $via vx1 vy1 vx2 vy2
                if {$vx1 < [$rect xMax] && [$rect xMin] < $vx2
                    && $vy1 < [$rect yMax] && [$rect yMin] < $vy2} {
                    incr hits
                    break
                }
            }
        }
        report_item supply/[$inst getName]/$pin [expr {$hits > 0}] \
            "[$net getName], $hits of $shapes shapes reach Metal5"
    }
}

puts "check: $failures failed"
if {$failures} {
    exit 1
}
