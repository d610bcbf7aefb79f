# Floorplan and scan targets of the placed design and of the flow's settings.
# FLOW_IN is a database, or a DEF read with the flow's LEFs; CHECK_SETTINGS
# may name a Tcl file that overrides settings, for the bad case.

source $::env(FLOW_SCRIPTS)/load.tcl

if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
    source $::env(CHECK_SETTINGS)
}

set failures 0

if {[file extension $::env(FLOW_IN)] eq ".def"} {
    read_lefs
    read_def $::env(FLOW_IN)
} else {
    read_db $::env(FLOW_IN)
}
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# Core: the rows' extent
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Utilization as placed: cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target $::env(CORE_UTILIZATION_TARGET)
set tolerance $::env(CORE_UTILIZATION_TOLERANCE)
report_item utilization [expr {abs($utilization - $target) <= $tolerance}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %s +- %s" \
         $utilization $cell_area $macro_area $core_area $target $tolerance]

# Macros: eight, R0 or MX, inside the core, columns against the west and east
# edges, bank k in slot k % 4 from the top, facing its pair's channel
report_item macro_count [expr {[llength $macros] == 8}] "[llength $macros] macros"
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set column_x {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    report_item macro_orientation/$name [expr {$orient in {R0 MX}}] $orient

    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                      && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    report_item macro_inside_core/$name $inside \
        [format "(%.2f %.2f) (%.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] \
             [microns [$box xMax]] [microns [$box yMax]]]

    if {![regexp {bank\D*(\d+)} $name -> bank]} {
        report_item macro_bank/$name 0 "no bank number in the instance path"
        continue
    }
    set west [expr {$bank < 4}]
    set against [expr {$west ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    set expected [expr {$bank % 2 ? "MX" : "R0"}]
    report_item macro_column/$name [expr {$against < round(1.0 * $dbu) && $orient eq $expected}] \
        [format "bank %d, %s, %.2f um from the %s edge, %s" $bank $orient [microns $against] \
             [expr {$west ? "west" : "east"}] [expr {$bank % 2 ? "pins up" : "pins down"}]]
    dict set column_x $bank [list [$box yMin] [$box yMax]]
}

# Bank order in each column and the facing pairs
if {[dict size $column_x] == 8} {
    foreach column {0 4} {
        set order_ok 1
        for {set slot 0} {$slot < 3} {incr slot} {
            set upper [dict get $column_x [expr {$column + $slot}]]
            set lower [dict get $column_x [expr {$column + $slot + 1}]]
            if {[lindex $upper 0] < [lindex $lower 1]} { set order_ok 0 }
        }
        report_item macro_order/banks_$column-[expr {$column + 3}] $order_ok "top to bottom"
    }
}

# Keep-outs: no cell within the halo of a macro, and a placement blockage over it
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    set covered 0
    foreach blockage $blockages {
        lassign $blockage bx1 by1 bx2 by2
        if {$bx1 <= $x1 && $by1 <= $y1 && $bx2 >= $x2 && $by2 >= $y2} { set covered 1 }
    }
    set intruders {}
    foreach cell $cells {
        if {[$cell getPlacementStatus] eq "NONE"} continue
        set cbox [$cell getBBox]
        if {[$cbox xMin] < $x2 && $x1 < [$cbox xMax] && [$cbox yMin] < $y2 && $y1 < [$cbox yMax]} {
            lappend intruders [$cell getName]
        }
    }
    report_item keep_out/[$inst getName] [expr {$covered && ![llength $intruders]}] \
        [format "blockage %s, %d cells inside, halo %.1f um" [expr {$covered ? "present" : "missing"}] \
             [llength $intruders] [microns $halo]]
}

# Pin sides, by port name
set sides {
    north {clk_core clk_tdc rst_core_n rst_tdc_n tdc_* thru_in_*}
    south {thru_out_* res_* clk_rd rst_rd_n scan_*}
}
set die [$block getDieArea]
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set want ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set want $side }
        }
    }
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } else {
        set side inside
    }
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr count
    if {$side ne $want} { lappend wrong "$name $side, not $want" }
}
report_item pin_side [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 4] "; "] : "$count signal pins on their sides"}]

# Short edges: copies abut there, so no pin of any kind may sit on them
set short_sides [expr {[$die dx] >= [$die dy] ? {west east} : {north south}}]
set on_short {}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    foreach side $short_sides {
        set touches [switch $side {
            west { expr {[$box xMin] <= [$die xMin]} }
            east { expr {[$box xMax] >= [$die xMax]} }
            north { expr {[$box yMax] >= [$die yMax]} }
            south { expr {[$box yMin] <= [$die yMin]} }
        }]
        if {$touches} { lappend on_short "[$bterm getName] $side" }
    }
}
report_item pin_short_edge [expr {![llength $on_short]}] \
    [expr {[llength $on_short] ? [join [lrange $on_short 0 4] "; "] : "no pin on the [join $short_sides { or }] edge"}]

# Layers: no signal above the top signal layer, in the settings or the layout
set top_signal [$tech findLayer Metal5]
set top_supply [$tech findLayer $::env(MAX_SUPPLY_LAYER)]
set setting [$tech findLayer $::env(MAX_ROUTING_LAYER)]
report_item signal_layers/setting \
    [expr {$setting ne "NULL" && [$setting getRoutingLevel] <= [$top_signal getRoutingLevel]}] \
    "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), top Metal5"
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
                lappend high "[$bterm getName] [[$box getTechLayer] getName]"
            }
        }
    }
}
report_item signal_layers/pins [expr {![llength $high]}] \
    [expr {[llength $high] ? [join [lrange $high 0 4] "; "] : "no pin above Metal5"}]
set supply_high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_supply getRoutingLevel]} {
                lappend supply_high "[$net getName] [$layer getName]"
            }
        }
    }
}
report_item supply_layers [expr {![llength $supply_high]}] \
    [expr {[llength $supply_high] ? [join [lsort -unique $supply_high] "; "] : "nothing above $::env(MAX_SUPPLY_LAYER)"}]

# Scan: every flop is a scan flop, its enable on the scan_en tree
set plain {}
set scan_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_dfrbp* $master]} { lappend plain [$inst getName] }
    if {[string match sg13g2_sdfrbp* $master]} { lappend scan_flops $inst }
}
report_item scan_flops [expr {![llength $plain] && [llength $scan_flops]}] \
    "[llength $scan_flops] scan flops, [llength $plain] plain flops"

# Nets reached from scan_en through buffers and inverters
set scan_port [$block findBTerm scan_en]
set enable_nets {}
if {$scan_port ne "NULL" && [$scan_port getNet] ne "NULL"} {
    set queue [list [$scan_port getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $enable_nets $net]} continue
        dict set enable_nets $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
}
set loose 0
foreach inst $scan_flops {
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || ![dict exists $enable_nets $net]} { incr loose }
}
report_item scan_enable [expr {!$loose && [llength $scan_flops]}] \
    "$loose scan flops with SCE off the scan_en tree"

puts "check: $failures failed"
if {$failures} {
    exit 1
}
