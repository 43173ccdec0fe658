# Spare cell clusters for metal-only ECOs, placed after the first global placement and scan stitch

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# cluster contents
# The kit's xp sizes (NAND2xp5, NOR2xp33, AOI21xp5 and the like) are in DONT_USE_CELLS, so every
# gate is taken at x1 or x2, which the flow may use.
set kinds {
    inv INVx2 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2
    aoi21 AOI21x1 oai21 OAI21x1 xor2 XOR2x1 dff0 DFFHQNx1 dff1 DFFHQNx1 tie TIELOx1
}
set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {}}]
set masters {}
set cluster_width 0
foreach {kind cell} $kinds {
    set name ${cell}_ASAP7_75t_L
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 90 "Spares: the libraries hold no $name"
    }
    foreach pattern $dont_use {
        if {[string match $pattern $name]} {
            utl::error FLW 91 "Spares: $name is in DONT_USE_CELLS ($pattern)"
        }
    }
    dict set masters $kind $master
    incr cluster_width [$master getWidth]
}
set cluster_height [[dict get $masters tie] getHeight]
set cluster_size [dict size $masters]

# logic cells, by lane and by unit
set units {u_config u_coef_banks u_output_port}
set cells 0
set lanes {}
set groups {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL} ||
        [string match ENDCAP* [$master getType]]} continue
    set name [$inst getName]
    if {[string match spare_* $name]} {
        utl::error FLW 92 "Spares: the design has spare cells already ($name)"
    }
    incr cells
    if {[$master isBlock] || ![regexp {[gu]_lane(\d+)\.} $name -> lane]} continue
    lassign [$inst getLocation] x y
    set point [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
    dict lappend lanes $lane $point
    foreach unit $units {
        if {[string first ".$unit." $name] >= 0} {
            dict lappend groups "$lane $unit" $point
        }
    }
}

# cluster counts
# One cluster in 100 cells, rounded to whole clusters. About 40% of them go beside the units that
# ECOs touch most, the rest over each lane's logic in proportion to its cells.
set clusters [expr {max(1, round(0.01 * $cells / $cluster_size))}]
set group_names {}
foreach lane [lsort -integer [dict keys $lanes]] {
    foreach unit $units {
        if {![dict exists $groups "$lane $unit"]} {
            utl::error FLW 93 "Spares: lane $lane has no $unit cells"
        }
        lappend group_names "$lane $unit"
    }
}
set per_group [expr {min(max(1, round(0.4 * $clusters / [llength $group_names])), $clusters / [llength $group_names])}]
set spread [expr {$clusters - $per_group * [llength $group_names]}]

# Splits points into parts of equal count, halving the longer side each time.
proc spare_split {points parts} {
    if {$parts <= 1 || [llength $points] < 2} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $points]
    set left [expr {$parts / 2}]
    set cut [expr {[llength $sorted] * $left / $parts}]
    return [concat [spare_split [lrange $sorted 0 [expr {$cut - 1}]] $left] \
        [spare_split [lrange $sorted $cut end] [expr {$parts - $left}]]]
}

proc spare_centre {points} {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# cluster places
set places {}
foreach group $group_names {
    if {$per_group < 1} break
    foreach part [spare_split [dict get $groups $group] $per_group] {
        lappend places [list {*}[spare_centre $part] "lane [lindex $group 0] [lindex $group 1]"]
    }
}
set lane_cells 0
dict for {lane points} $lanes {
    incr lane_cells [llength $points]
}
set left $spread
set lane_names [lsort -integer [dict keys $lanes]]
foreach lane $lane_names {
    set points [dict get $lanes $lane]
    set count [expr {$lane eq [lindex $lane_names end] ? $left : round(double($spread) * [llength $points] / $lane_cells)}]
    set left [expr {$left - $count}]
    if {$count < 1} continue
    foreach part [spare_split $points $count] {
        lappend places [list {*}[spare_centre $part] "lane $lane logic"]
    }
}

# keep-outs: every macro with its halo
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margins [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
    lappend blocked [list [expr {[$box xMin] - [lindex $margins 0]}] [expr {[$box yMin] - [lindex $margins 1]}] \
        [expr {[$box xMax] + [lindex $margins 2]}] [expr {[$box yMax] + [lindex $margins 3]}]]
}

# Moves a cluster's centre into the core and off every keep-out, to the nearest free side of a
# keep-out that it overlaps.
proc spare_free_place {x y width height core blocked} {
    set half_width [expr {$width / 2 + 1}]
    set half_height [expr {$height / 2 + 1}]
    set low_x [expr {[$core xMin] + $half_width}]
    set high_x [expr {[$core xMax] - $half_width}]
    set low_y [expr {[$core yMin] + $half_height}]
    set high_y [expr {[$core yMax] - $half_height}]
    set x [expr {min(max($x, $low_x), $high_x)}]
    set y [expr {min(max($y, $low_y), $high_y)}]
    for {set step 0} {$step < 16} {incr step} {
        set hit ""
        foreach box $blocked {
            lassign $box x0 y0 x1 y1
            if {$x + $half_width > $x0 && $x - $half_width < $x1 && $y + $half_height > $y0 && $y - $half_height < $y1} {
                set hit $box
                break
            }
        }
        if {$hit eq ""} {
            return [list $x $y]
        }
        lassign $hit x0 y0 x1 y1
        set candidates {}
        foreach {cx cy} [list [expr {$x0 - $half_width}] $y [expr {$x1 + $half_width}] $y \
                             $x [expr {$y0 - $half_height}] $x [expr {$y1 + $half_height}]] {
            if {$cx < $low_x || $cx > $high_x || $cy < $low_y || $cy > $high_y} continue
            lappend candidates [list [expr {abs($cx - $x) + abs($cy - $y)}] $cx $cy]
        }
        if {![llength $candidates]} break
        lassign [lindex [lsort -integer -index 0 $candidates] 0] -> x y
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    utl::error FLW 94 "Spares: no free place near ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um"
}

# clusters
# Every input, the flops' D and CLK included, is tied low by the cluster's own tie cell, and every
# output stays open. The flops stay off dont_touch, so that the tree builder and repair may walk
# past them. Their clock pins sit on a constant, so no tree reaches them.
set report {}
set touched {}
set tie_nets {}
set kind_counts {}
set index 0
foreach place $places {
    lassign $place x y serves
    lassign [spare_free_place $x $y $cluster_width $cluster_height $core $blocked] x y
    set prefix "spare_c$index"
    set net [odb::dbNet_create $block "${prefix}_tie_net"]
    lappend tie_nets [$net getName]
    set cell_x [expr {$x - $cluster_width / 2}]
    set cell_y [expr {$y - $cluster_height / 2}]
    set inputs 0
    dict for {kind master} $masters {
        set inst [odb::dbInst_create $block $master "${prefix}_$kind"]
        foreach iterm [$inst getITerms] {
            if {$kind eq "tie" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
                $iterm connect $net
                incr inputs
            }
        }
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus PLACED
        incr cell_x [$master getWidth]
        if {![[$inst getMaster] isSequential]} {
            lappend touched [$inst getName]
        } elseif {[[$inst findITerm CLK] getNet] ne $net} {
            utl::error FLW 95 "Spares: the clock pin of [$inst getName] is not tied"
        }
        dict incr kind_counts [$master getName]
    }
    lappend report [format "  %-10s %9.3f %9.3f %6d  %s" $prefix [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] [expr {$inputs - 1}] $serves]
    incr index
}

# supplies, then dont_touch on the wired gates, tie cells and tie nets
# Each tie net holds 22 pins, more than the resizer likes on a constant. It warns and leaves the
# nets as they are, since dont_touch forbids the buffers that it would add.
global_connect
set_dont_touch [get_cells $touched]
set_dont_touch [get_nets $tie_nets]

# report
set spares [expr {$index * $cluster_size}]
set lines [list [format "Spare cells: %d in %d clusters of %d, %.2f%% of %d cells" $spares $index \
    $cluster_size [expr {100.0 * $spares / $cells}] $cells]]
lappend lines "By kind"
foreach master_name [lsort [dict keys $kind_counts]] {
    lappend lines [format "  %-24s %4d" $master_name [dict get $kind_counts $master_name]]
}
lappend lines "By place (cluster centre, um; tied inputs; what it serves)"
lappend lines [format "  %-10s %9s %9s %6s  %s" cluster x y inputs serves]
lappend lines {*}$report
foreach line $lines {
    utl::report $line
}
if {[info exists ::env(SPARE_REPORT)] && $::env(SPARE_REPORT) ne ""} {
    set out [open $::env(SPARE_REPORT) w]
    puts $out [join $lines \n]
    close $out
}
