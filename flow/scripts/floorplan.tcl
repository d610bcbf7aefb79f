# Floorplan: outline, SRAM columns, keep-outs, tracks and pins

source $::env(FLOW_SCRIPTS)/load.tcl
stage_start floorplan

read_libraries
read_lefs
read_verilog $::env(FLOW_IN)
link_design $::env(DESIGN_NAME)
read_constraints $::env(FLOW_SDC)
free_scan_enable
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }

# Outline
set site_width 0.48
set row_height 3.78
set margin $::env(CORE_MARGIN)
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
initialize_floorplan \
    -die_area [list 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy] \
    -site $::env(PLACE_SITE)

# The rows snap the core to the site grid
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Netlist clean-up
# Yosys sized its buffers without wires, so they are removed here and the
# resizer buffers again after global placement.
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}
foreach tie [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
}

# SRAM columns
# Bank k's macro is found by its instance path. Banks 0-3 stack from the top
# of the west column, banks 4-7 of the east one. Even banks face down (R0),
# odd banks up (MX), so each pair faces its channel with its pin edge.
proc snap {value origin pitch direction} {
    set steps [expr {($value - $origin) / $pitch}]
    set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    return [format %.3f [expr {$origin + $steps * $pitch}]]
}

set channel $::env(BANK_CHANNEL)
set halo $::env(MACRO_HALO)
set macros [block_instances]
if {[llength $macros] != 8} {
    error "expected 8 SRAM instances, found [llength $macros]"
}
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {bank\D*(\d+)} $name -> bank]} {
        error "no bank number in the path of $name"
    }
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set column [expr {$bank / 4}]
    set slot [expr {$bank % 4}]

    if {$column == 0} {
        set x $core_lx
    } else {
        set x [snap [expr {$core_ux - $width}] $core_lx $site_width down]
    }
    set top_y [snap [expr {$core_uy - $height}] $core_ly $row_height down]
    set bottom_y $core_ly
    switch $slot {
        0 { set y $top_y }
        1 { set y [snap [expr {$top_y - $channel - $height}] $core_ly $row_height down] }
        2 { set y [snap [expr {$bottom_y + $height + $channel}] $core_ly $row_height up] }
        3 { set y $bottom_y }
    }
    set orient [expr {$slot % 2 == 0 ? "R0" : "MX"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %s bank %d at %.2f %.2f %s" $name $bank $x $y $orient]

    # Keep-out around the macro
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - [um $halo]}] [expr {[$box yMin] - [um $halo]}] \
        [expr {[$box xMax] + [um $halo]}] [expr {[$box yMax] + [um $halo]}]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Spine and middle band, from the placed macros
set west_edge $core_lx
set east_edge $core_ux
set band_bottom $core_ly
set band_top $core_uy
foreach inst $macros {
    set box [$inst getBBox]
    set lx [expr {[$box xMin] / double($dbu)}]
    set ux [expr {[$box xMax] / double($dbu)}]
    if {$lx < ($core_lx + $core_ux) / 2} {
        set west_edge [expr {max($west_edge, $ux + $halo)}]
    } else {
        set east_edge [expr {min($east_edge, $lx - $halo)}]
    }
    regexp {bank\D*(\d+)} [$inst getName] -> bank
    if {$bank == 1} { set band_top [expr {[$box yMin] / double($dbu) - $halo}] }
    if {$bank == 2} { set band_bottom [expr {[$box yMax] / double($dbu) + $halo}] }
}
puts [format "spine %.2f to %.2f, west band %.2f to %.2f" $west_edge $east_edge $band_bottom $band_top]

# Middle bands
# The rows between the two inner SRAMs of a column can be reached only round
# the SRAMs' spine ends. Logic placed there drew bank nets and clock branches
# across the macros, so the bands get a placement blockage.
odb::dbBlockage_create $block [um $core_lx] [um $band_bottom] [um $west_edge] [um $band_top]
odb::dbBlockage_create $block [um $east_edge] [um $band_bottom] [um $core_ux] [um $band_top]

# Pins
# Copies of the block abut west to east under the pixel array, so every pin
# sits on the north or south edge. The TDC link enters on the north side lane
# by lane and the through-bus runs straight down the east part of the spine.
# The scan ports and the result stream leave on the south side, each chain's
# input beside its output.
proc ports_matching {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    if {![llength $found]} {
        error "no port matches $pattern"
    }
    return $found
}

proc bit_of {name} {
    if {[regexp {\[(\d+)\]$} $name -> bit]} { return $bit }
    return 0
}

proc by_bit {names} {
    return [lsort -command {apply {{a b} {expr {[bit_of $a] - [bit_of $b]}}}} $names]
}

# Bits of the TDC buses, lane by lane
set lanes 8
set tdc_pins {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach bus {tdc_valid tdc_type tdc_pixel tdc_code} {
        set bits [by_bit [ports_matching "$bus*"]]
        set width [expr {[llength $bits] / $lanes}]
        lappend tdc_pins {*}[lrange $bits [expr {$lane * $width}] [expr {($lane + 1) * $width - 1}]]
    }
}

set north_clock [concat [ports_matching clk_tdc] \
    [ports_matching rst_core_n] [ports_matching rst_tdc_n]]
set thru_in [concat [by_bit [ports_matching thru_in_data*]] [ports_matching thru_in_valid]]
set thru_out [concat [by_bit [ports_matching thru_out_data*]] [ports_matching thru_out_valid]]
set south_result [concat [ports_matching rst_rd_n] [ports_matching clk_rd] \
    [ports_matching res_ready] [ports_matching res_valid] \
    [by_bit [ports_matching res_level*]] [by_bit [ports_matching res_data*]]]
set south_scan [ports_matching scan_en]
foreach scan_in [by_bit [ports_matching scan_in*]] {
    lappend south_scan $scan_in [string map {scan_in scan_out} $scan_in]
}

set split [expr {$west_edge + $::env(PIN_THRU_SPLIT) * ($east_edge - $west_edge)}]
set west_pin_x [format %.2f $west_edge]
set split_x [format %.2f $split]
set east_pin_x [format %.2f $east_edge]

# clk_core enters at the north centre of the spine, between the TDC link and
# the through-bus, so that its farthest sinks at the ends of the lower bank
# channels lie equally far on both sides. At the west end of the spine, where
# route-5 had it, the east channels' far ends were 320 um further away.
set gap [expr {$::env(PIN_CLOCK_GAP) / 2.0}]
set clock_west [format %.2f [expr {$split - $gap}]]
set clock_east [format %.2f [expr {$split + $gap}]]
set_io_pin_constraint -region top:$west_pin_x-$clock_west -group -order \
    -pin_names [concat $north_clock $tdc_pins]
set_io_pin_constraint -region top:$clock_west-$clock_east -pin_names [ports_matching clk_core]
set_io_pin_constraint -region top:$clock_east-$east_pin_x -group -order -pin_names $thru_in
set scan_x [format %.2f [expr {$west_edge + $::env(PIN_SCAN_SPAN)}]]
set_io_pin_constraint -region bottom:$west_pin_x-$scan_x -group -order -pin_names $south_scan
set_io_pin_constraint -region bottom:$scan_x-$split_x -group -order -pin_names $south_result
set_io_pin_constraint -region bottom:$split_x-$east_pin_x -group -order -pin_names $thru_out

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
    -min_distance $::env(PIN_MIN_DISTANCE)

save_stage $::env(FLOW_OUT)
stage_end
