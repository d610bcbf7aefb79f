# Changed database: the edited database with the scratch route's wires, then
# its netlist, parasitics and reports
source $::env(FLOW_SCRIPTS)/load.tcl
stage_start eco_finish
set ::clock_tree_built 1
load_stage $::env(FLOW_IN) 0
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reports $::env(FLOW_REPORTS)
file mkdir $reports

set cells {}
set nets {}
foreach list [split $::env(ECO_LISTS) ,] {
    set in [open $list]
    foreach line [split [read $in] \n] {
        set kind ""
        regexp {^(cell|net) (\S+)} $line -> kind name
        switch -- $kind {
            cell { lappend cells $name }
            net { lappend nets $name }
        }
    }
    close $in
}

# Wires of the routed nets, copied path by path from the scratch route's DEF.
# The database keeps its hierarchy this way, which a database read from the
# DEF loses, and with it the names that parasitics and constraints use.
set in [open $::env(ECO_ROUTED)]
set text [read $in]
close $in
set encoder [odb::dbWireEncoder]
foreach name $nets {
    set start [string first "\n    - $name " $text]
    if {$start < 0} {
        error "no net $name in $::env(ECO_ROUTED)"
    }
    set entry [string range $text $start [string first ";\n" $text $start]]
    set routed [string first "+ ROUTED" $entry]
    if {$routed < 0} {
        error "net $name has no wires in $::env(ECO_ROUTED)"
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $encoder begin [odb::dbWire_create $net]
    set tokens [regexp -all -inline {\S+} [string range $entry [expr {$routed + 2}] end]]
    set index 0
    set x ""
    set y ""
    while {$index < [llength $tokens]} {
        set token [lindex $tokens $index]
        switch -- $token {
            ROUTED - NEW {
                $encoder newPath [$tech findLayer [lindex $tokens [incr index]]] ROUTED
                incr index
            }
            ( {
                set values [lrange $tokens [expr {$index + 1}] [expr {[lsearch -start $index $tokens )] - 1}]]
                lassign $values point_x point_y extension
                if {$point_x ne "*"} { set x $point_x }
                if {$point_y ne "*"} { set y $point_y }
                if {$extension eq ""} {
                    $encoder addPoint $x $y
                } else {
                    $encoder addPoint $x $y $extension
                }
                set index [expr {[lsearch -start $index $tokens )] + 1}]
            }
            RECT {
                $encoder addRect {*}[lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
                incr index 7
            }
            + - ; {
                break
            }
            default {
                set via [$tech findVia $token]
                if {$via eq "NULL"} {
                    error "net $name: via $token is not a technology via"
                }
                $encoder addTechVia $via
                incr index
            }
        }
    }
    $encoder end
}
puts "eco: wires of [llength $nets] nets taken from the scratch route"

# The used spares keep no dont_touch; the rest keep theirs for later changes
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_sdfrbpq_* [$inst getName]]
        && [$inst getName] ni $cells} {
        $inst setDoNotTouch 1
    }
}

set antenna_nets [check_antennas -report_file $reports/antenna.rpt]
if {$antenna_nets > 0} {
    error "$antenna_nets nets break the antenna rules"
}

set final $::env(FLOW_OUT)
save_stage $final
write_def [file rootname $final].def
write_verilog [file rootname $final].v
extract_corners [file rootname $final]
read_corner_spefs [file rootname $final]
read_constraints $::env(FLOW_SDC)
free_scan_enable
set_propagated_clock [all_clocks]
report_stage eco
wire_summary $reports/route_wires.txt

# Length by layer of each changed net
set dbu [$block getDbUnitsPerMicron]
set decoder [odb::dbWireDecoder]
set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set out [open $reports/eco_nets.txt w]
puts $out [format "%-34s %9s %9s %9s %9s %6s" net Metal1 Metal2 Metal3 above vias]
foreach name $nets {
    set net [$block findNet $name]
    set lengths [dict create Metal1 0 Metal2 0 Metal3 0 above 0]
    set vias 0
    $decoder begin [$net getWire]
    set last ""
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code in $points} {
            lassign [$decoder getPoint] x y
            set layer [[$decoder getLayer] getName]
            if {![dict exists $lengths $layer]} { set layer above }
            if {$last ne ""} {
                dict incr lengths $layer [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
            }
            set last [list $x $y]
        } elseif {$code in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            incr vias
        } else {
            set last ""
        }
    }
    puts $out [format "%-34s %9.1f %9.1f %9.1f %9.1f %6d" $name {*}[lmap layer {Metal1 Metal2 Metal3 above} \
        {expr {[dict get $lengths $layer] / double($dbu)}}] $vias]
}
close $out

# New pins against their slew and load limits
set flag_flop [lindex [lsearch -all -inline $cells *_sdfrbpq_*] 0]
set gates [lsearch -all -inline -not $cells *_sdfrbpq_*]
set used [concat $gates [list $flag_flop]]
set out [open $reports/eco_pins.txt w]
puts $out [format "%-6s %-12s %-34s %8s %8s %6s" corner check pin limit value frac]
foreach scene {slow fast} {
    foreach check {max_slew max_capacitance} {
        sta::redirect_string_begin
        report_check_types -$check -max_count 1000000 -digits 4 -scenes $scene
        set text [sta::redirect_string_end]
        set rows 0
        foreach line [split $text \n] {
            if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)} $line -> pin limit value]} continue
            if {[lindex [split $pin /] 0] ni $used} continue
            puts $out [format "%-6s %-12s %-34s %8.4f %8.4f %6.3f" $scene $check $pin $limit $value \
                [expr {$value / $limit}]]
            incr rows
        }
        if {!$rows} {
            error "no $check rows for the change's cells at $scene"
        }
    }
}
close $out
stage_end
