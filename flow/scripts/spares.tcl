# Spare-cell clusters for metal-only fixes, placed after global placement

source $::env(FLOW_SCRIPTS)/load.tcl
stage_start spares

load_stage $::env(FLOW_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Standard cells of the design, macros aside
set cell_area 0.0
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    lappend logic $inst
}

# Cluster contents
lassign $::env(TIELO_CELL_AND_PORT) tielo_master tielo_port
lassign $::env(TIEHI_CELL_AND_PORT) tiehi_master tiehi_port
set mix $::env(SPARE_CELLS)
set cluster_area 0.0
foreach name $mix {
    set master [find_master $name]
    set cluster_area [expr {$cluster_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
foreach name [list $tielo_master $tiehi_master] {
    if {$name ni $mix} {
        error "SPARE_CELLS has no $name"
    }
}
set cluster_count [expr {round($::env(SPARE_AREA_SHARE) / 100.0 * $cell_area / $cluster_area)}]
if {$cluster_count < 1} {
    error "SPARE_AREA_SHARE gives no cluster"
}

# Free rows: the rows with every placement blockage cut out, on the site
# grid. The middle band keeps its rows under its blockage.
set row_height 0
set row_segments {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set row_height [[$row getSite] getHeight]
    set spacing [$row getSpacing]
    set pieces [list [list $x [expr {$x + [$row getSiteCount] * $spacing}]]]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMin] >= $y + $row_height || [$box yMax] <= $y} continue
        set cut {}
        foreach piece $pieces {
            lassign $piece left right
            if {[$box xMin] > $left} { lappend cut [list $left [expr {min($right, [$box xMin])}]] }
            if {[$box xMax] < $right} { lappend cut [list [expr {max($left, [$box xMax])}] $right] }
        }
        set pieces [lmap piece $cut {expr {[lindex $piece 0] < [lindex $piece 1] ? $piece : [continue]}}]
    }
    foreach piece $pieces {
        lassign $piece left right
        set left [expr {$x + ($left - $x + $spacing - 1) / $spacing * $spacing}]
        set right [expr {$x + ($right - $x) / $spacing * $spacing}]
        dict lappend row_segments $y [list $left $right [$row getOrient]]
    }
}
set row_ys [lsort -integer [dict keys $row_segments]]
set first_row [lindex [$block getRows] 0]
set site_x0 [lindex [$first_row getOrigin] 0]
set site_width [$first_row getSpacing]

# Regions: the spine is the stretch of row that every row has at the core's
# middle; rows that reach past it make a channel on either side.
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

# The row segment at row y that holds x0 to x1, or ""
proc segment_at {y x0 x1} {
    if {![dict exists $::row_segments $y]} { return "" }
    foreach segment [dict get $::row_segments $y] {
        lassign $segment left right
        if {$left <= $x0 && $x1 <= $right} { return $segment }
    }
    return ""
}
set spine_x0 [$core xMin]
set spine_x1 [$core xMax]
foreach y $row_ys {
    lassign [segment_at $y $middle $middle] left right
    if {$left eq ""} {
        error "row at [microns $y] um does not cross the core's middle"
    }
    set spine_x0 [expr {max($spine_x0, $left)}]
    set spine_x1 [expr {min($spine_x1, $right)}]
}
set spine [list $spine_x0 [lindex $row_ys 0] $spine_x1 [expr {[lindex $row_ys end] + $row_height}]]

set channels {}
set run {}
foreach y [concat $row_ys end] {
    if {$y ne "end"} {
        lassign [segment_at $y $middle $middle] left right
    }
    if {$y ne "end" && ($left < $spine_x0 || $right > $spine_x1)} {
        lappend run [list $y $left $right]
        continue
    }
    if {[llength $run]} {
        set bottom [lindex $run 0 0]
        set top [expr {[lindex $run end 0] + $row_height}]
        set west [tcl::mathfunc::min {*}[lmap entry $run {lindex $entry 1}]]
        set east [tcl::mathfunc::max {*}[lmap entry $run {lindex $entry 2}]]
        if {$west < $spine_x0} { lappend channels [list $west $bottom $spine_x0 $top] }
        if {$east > $spine_x1} { lappend channels [list $spine_x1 $bottom $east $top] }
        set run {}
    }
}
puts "spares: spine [join [lmap value $spine {format %.1f [microns $value]}]], [llength $channels] channels"

# Cluster sites
# A grid of nx by ny over the spine and k clusters along the middle of each
# channel. Of the layouts that the cluster count allows, the one whose worst
# corner lies nearest its cluster is taken.
proc half_diagonal {width height} {
    return [expr {hypot($width / 2.0, $height / 2.0)}]
}
lassign $spine x0 y0 x1 y1
set spine_width [expr {$x1 - $x0}]
set spine_height [expr {$y1 - $y0}]
set layout ""
for {set k 1} {$k * [llength $channels] < $cluster_count} {incr k} {
    set channel_reach 0
    foreach channel $channels {
        lassign $channel cx0 cy0 cx1 cy1
        set channel_reach [expr {max($channel_reach, [half_diagonal [expr {($cx1 - $cx0) / $k}] [expr {$cy1 - $cy0}]])}]
    }
    set left [expr {$cluster_count - $k * [llength $channels]}]
    for {set nx 1} {$nx <= $left} {incr nx} {
        set ny [expr {$left / $nx}]
        set reach [expr {max($channel_reach, [half_diagonal [expr {$spine_width / $nx}] [expr {$spine_height / $ny}]])}]
        if {$layout eq "" || $reach < [lindex $layout 0]} {
            set layout [list $reach $k $nx $ny]
        }
    }
}
if {$layout eq ""} {
    error "$cluster_count clusters are too few for [llength $channels] channels and the spine"
}
lassign $layout reach k nx ny
set sites {}
for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
        lappend sites [list [expr {$x0 + ($i + 0.5) * $spine_width / $nx}] [expr {$y0 + ($j + 0.5) * $spine_height / $ny}]]
    }
}
foreach channel $channels {
    lassign $channel cx0 cy0 cx1 cy1
    for {set i 0} {$i < $k} {incr i} {
        lappend sites [list [expr {$cx0 + ($i + 0.5) * ($cx1 - $cx0) / $k}] [expr {($cy0 + $cy1) / 2.0}]]
    }
}
puts [format "spares: %d by %d clusters over the spine, %d in each channel, planned reach %.1f um" \
          $nx $ny $k [microns $reach]]

# Cells of a cluster in rows of at most this width, widest first
set row_width [expr {20 * $dbu}]
set shelves {}
set shelf {}
set shelf_width 0
foreach name [lsort -command {apply {{a b} {
    expr {[[find_master $b] getWidth] - [[find_master $a] getWidth]}
}}} $mix] {
    set width [[find_master $name] getWidth]
    if {[llength $shelf] && $shelf_width + $width > $row_width} {
        lappend shelves [list $shelf_width $shelf]
        set shelf {}
        set shelf_width 0
    }
    lappend shelf $name
    incr shelf_width $width
}
lappend shelves [list $shelf_width $shelf]
set cluster_width [tcl::mathfunc::max {*}[lmap entry $shelves {lindex $entry 0}]]
set cluster_rows [llength $shelves]

# Lower row and left edge of the free spot for a cluster nearest a site
proc cluster_spot {x y} {
    set half_width [expr {$::cluster_width / 2}]
    set half_height [expr {$::cluster_rows * $::row_height / 2}]
    set step [expr {5 * $::dbu}]
    set candidates {}
    set bottom [expr {$y - $half_height}]
    set base 0
    foreach row_y $::row_ys {
        if {$row_y > $bottom} break
        incr base
    }
    for {set dy -40} {$dy <= 40} {incr dy} {
        set index [expr {$base + $dy}]
        if {$index < 0 || $index + $::cluster_rows > [llength $::row_ys]} continue
        for {set dx -40} {$dx <= 40} {incr dx} {
            set left [expr {round($x - $half_width + $dx * $step)}]
            set left [expr {$::site_x0 + ($left - $::site_x0 + $::site_width - 1) / $::site_width * $::site_width}]
            lappend candidates [list [expr {abs($dx * $step) + abs($dy * $::row_height)}] $index $left]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance index left
        set fits 1
        for {set row 0} {$row < $::cluster_rows} {incr row} {
            set y_row [lindex $::row_ys [expr {$index + $row}]]
            if {[segment_at $y_row $left [expr {$left + $::cluster_width}]] eq ""} {
                set fits 0
                break
            }
        }
        if {$fits} { return [list $index $left] }
    }
    error "no free rows near [microns $x] [microns $y] for a spare cluster"
}

# Clusters named from the north-west, row by row of 100 um
set sites [lsort -command {apply {{a b} {
    set band [expr {int([lindex $b 1] / (100 * $::dbu)) - int([lindex $a 1] / (100 * $::dbu))}]
    if {$band} { return $band }
    expr {[lindex $a 0] < [lindex $b 0] ? -1 : 1}
}}} $sites]

# Scan enable and clock of the spare flops
set clock_net [[$block findBTerm clk_core] getNet]
set scan_flops {}
foreach inst $logic {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        lappend scan_flops [list {*}[centre $inst] $inst]
    }
}

# The scan_en net of the nearest flop whose net has room under the fanout
# limit of 8; place.tcl's repair splits any net that still ends up over it
proc scan_enable_near {x y} {
    set best ""
    set best_distance 0
    foreach entry $::scan_flops {
        lassign $entry fx fy flop
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best ne "" && $distance >= $best_distance} continue
        set net [[$flop findITerm SCE] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 8} continue
        set best $net
        set best_distance $distance
    }
    if {$best eq ""} {
        error "no scan_en net with room near [microns $x] [microns $y]"
    }
    return $best
}

# A pin onto the least loaded of the cluster's ties, at most 8 loads each
# (Liberty's default_max_fanout)
proc tie_pin {iterm ties} {
    set best ""
    foreach tie $ties {
        set net [dict get $::tie_nets $tie]
        if {$best eq "" || [llength [$net getITerms]] < [llength [$best getITerms]]} {
            set best $net
        }
    }
    if {[llength [$best getITerms]] > 8} {
        error "spare ties over their fanout limit in [[$iterm getInst] getName]"
    }
    $iterm connect $best
}

set spares {}
set kept {}
set kinds {}
set cluster 0
foreach site $sites {
    lassign [cluster_spot {*}$site] index left
    set prefix spare_$cluster
    set ties_low {}
    set ties_high {}
    set gates {}
    set flops {}
    set counts {}
    set row 0
    foreach entry $shelves {
        set y [lindex $row_ys [expr {$index + $row}]]
        set x $left
        foreach name [lindex $entry 1] {
            set orient [lindex [segment_at $y $x $x] 2]
            set kind [string range $name 7 end]
            set inst_name ${prefix}_${kind}_[expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
            dict incr counts $kind
            set inst [odb::dbInst_create $block [find_master $name] $inst_name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend spares $inst_name
            dict incr kinds $name
            if {$name eq $tielo_master} {
                lappend ties_low $inst
            } elseif {$name eq $tiehi_master} {
                lappend ties_high $inst
            } elseif {[$inst findITerm CLK] ne "NULL"} {
                lappend flops $inst
            } else {
                lappend gates $inst
            }
            incr x [[$inst getMaster] getWidth]
        }
        incr row
    }

    # Tie nets
    set tie_nets {}
    foreach tie [concat $ties_low $ties_high] {
        set port [expr {$tie in $ties_low ? $tielo_port : $tiehi_port}]
        set net [odb::dbNet_create $block [$tie getName]_net]
        [$tie findITerm $port] connect $net
        lappend kept $tie
        dict set tie_nets $tie $net
    }

    # Spare flops: on clk_core and scan_en, D low, RESET_B high like every
    # flop of the block, SCD on Q until stitch puts them on the chains. They
    # are not kept from the resizer, because the tree builder stops at a
    # dont_touch sink (ODB-0370).
    foreach flop $flops {
        lassign [centre $flop] x y
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm SCE] connect [scan_enable_near $x $y]
        set q_net [odb::dbNet_create $block [$flop getName]_q]
        [$flop findITerm Q] connect $q_net
        [$flop findITerm SCD] connect $q_net
        tie_pin [$flop findITerm D] $ties_low
        tie_pin [$flop findITerm RESET_B] $ties_high
    }

    # Gates: every input tied, outputs open
    foreach gate $gates {
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} {
                tie_pin $iterm [concat $ties_low $ties_high]
            }
        }
        lappend kept $gate
    }
    incr cluster
}

# Distance from every cell to the middle of its nearest cluster, straight
# and along x plus y
set cluster_centres {}
for {set index 0} {$index < $cluster} {incr index} {
    set sum_x 0
    set sum_y 0
    set members 0
    foreach name [lsearch -all -inline $spares spare_${index}_*] {
        lassign [centre [$block findInst $name]] x y
        incr sum_x $x
        incr sum_y $y
        incr members
    }
    lappend cluster_centres [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
}
# Cells that global placement left inside a blockage are skipped: detailed
# placement moves them out to the nearest free rows, which clusters cover.
set blocked {}
foreach blockage [$block getBlockages] {
    lappend blocked [$blockage getBBox]
}
set worst 0.0
set worst_cell ""
set worst_path 0
set skipped 0
foreach inst $logic {
    lassign [centre $inst] x y
    set inside 0
    foreach box $blocked {
        if {[$box xMin] < $x && $x < [$box xMax] && [$box yMin] < $y && $y < [$box yMax]} {
            set inside 1
            break
        }
    }
    if {$inside} {
        incr skipped
        continue
    }
    set straight ""
    set path ""
    foreach site $cluster_centres {
        lassign $site cx cy
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$straight eq "" || $distance < $straight} { set straight $distance }
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$path eq "" || $distance < $path} { set path $distance }
    }
    if {$straight > $worst} {
        set worst $straight
        set worst_cell [$inst getName]
    }
    set worst_path [expr {max($worst_path, $path)}]
}

# Report
set spare_area 0.0
dict for {name count} $kinds {
    set master [find_master $name]
    set spare_area [expr {$spare_area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set report [open $::env(FLOW_REPORTS)/spares.txt w]
puts $report [format "%-20s %6s" cell count]
dict for {name count} $kinds {
    puts $report [format "%-20s %6d" $name $count]
}
set summary [list \
    [format "%d clusters of %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
         $cluster [llength $mix] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area] \
    [format "farthest cell %.1f um from a cluster, limit %s um: %s" \
         [microns $worst] $::env(SPARE_MAX_DISTANCE) $worst_cell] \
    [format "farthest cell %.1f um from a cluster along x plus y" [microns $worst_path]] \
    [format "%d cells inside blockages skipped" $skipped]]
puts $report ""
foreach line $summary {
    puts $report $line
    puts "spares: $line"
}
close $report
if {[microns $worst] > $::env(SPARE_MAX_DISTANCE)} {
    error "a cell lies [format %.1f [microns $worst]] um from the nearest spare cluster"
}

# Supplies first: global_connect skips a dont_touch cell (ODB-0383)
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}
read_constraints $::env(FLOW_SDC)
free_scan_enable
check_setup

save_stage $::env(FLOW_OUT)
stage_end
