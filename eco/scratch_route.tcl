# Route the change's nets alone, every other net held as special wiring
source $::env(FLOW_SCRIPTS)/load.tcl
stage_start eco_route
read_lefs
read_def $::env(FLOW_IN)
set block [ord::get_db_block]

set changed {}
foreach list [split $::env(ECO_CHANGE) ,] {
    if {![file exists $list]} continue
    set in [open $list]
    foreach line [split [read $in] \n] {
        if {[regexp {^net (\S+)$} $line -> name]} {
            dict set changed $name 1
        }
    }
    close $in
}

# Held nets become special, their wires special wires of the same shapes, so
# that the router neither moves them nor routes them again. A read from the
# .odb instead of the DEF crashes here.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set tech [[ord::get_db] getTech]
set patches {}
set in [open $::env(FLOW_IN)]
set net_name ""
while {[gets $in line] >= 0} {
    if {[regexp {^    - (\S+)} $line -> name]} {
        set net_name $name
    } elseif {[regexp {(\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y x0 y0 x1 y1]} {
        dict lappend patches $net_name [list $layer $x $y $x0 $y0 $x1 $y1]
    }
}
close $in
set held 0
foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                set box [$shape getBox]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set origin [$via getBBox]
                    odb::dbSBox_create $special $via [expr {[$box xMin] - [$origin xMin]}] \
                        [expr {[$box yMin] - [$origin yMin]}] NONE
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] \
                        [$box xMax] [$box yMax] NONE
                }
            }
        }

        # Patches are not among the path shapes, so they come from the DEF
        if {[dict exists $patches [$net getName]]} {
            foreach patch [dict get $patches [$net getName]] {
                lassign $patch layer x y x0 y0 x1 y1
                if {[set layer [$tech findLayer $layer]] eq "NULL"} {
                    error "patch of [$net getName] on an unknown layer"
                }
                odb::dbSBox_create $special $layer [expr {$x + $x0}] [expr {$y + $y0}] \
                    [expr {$x + $x1}] [expr {$y + $y1}] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco: $held nets held, [llength [concat {*}[dict values $patches]]] patches among them, [dict size $changed] to route"

# New wires stay on Metal1 to Metal3, under the clock trunk and the grid
set_routing_layers -signal Metal1-Metal3
set_global_routing_layer_adjustment Metal1-Metal3 0.05
global_route -verbose

# A violation that the router cannot clear lies against a held net's pin
# access: the held nets with a pin or wire within 2 um of it, wired on Metal1
# to Metal3 only, are listed for the next run to route with the change
set report $::env(ECO_OUT)/route_drc.rpt
detailed_route -output_drc $report -droute_end_iter 20 -verbose 1
set violations [route_violations $report]
set released {}
if {$violations > 0} {
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set windows {}
    set in [open $report]
    foreach line [split [read $in] \n] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend windows [lmap value [list $x0 $y0 $x1 $y1] sign {-1 -1 1 1} {
                expr {round($value * [$block getDbUnitsPerMicron]) + $sign * $margin}
            }]
        }
    }
    close $in
    proc near {box} {
        foreach window $::windows {
            lassign $window x0 y0 x1 y1
            if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
                return 1
            }
        }
        return 0
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set hit 0
        set high 0
        foreach iterm [$net getITerms] {
            if {[near [$iterm getBBox]]} { set hit 1 }
        }
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                if {[near $box]} { set hit 1 }
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] ni {Metal1 Metal2 Metal3}} { set high 1 }
            }
        }
        if {$hit && !$high} {
            lappend released [$net getName]
        }
    }
    set out [open $::env(ECO_OUT)/released.txt a]
    foreach name $released {
        puts $out "net $name"
    }
    close $out
    error "the change's routing leaves $violations violations; [llength $released] held nets by them listed"
}

write_def $::env(FLOW_OUT)
stage_end
