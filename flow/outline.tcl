# Repair in this step keeps to the cells that the later steps may use.
set_dont_use $::env(DONT_USE_CELLS)

# Die and core from the netlist's area: a 3:2 core at the starting utilization, where the area
# counts cells (flops at the size of their scan twins), taps and macros.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# netlist area
set cell_area 0.0
set macro_area 0.0
set macro_heights {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size flavour]} {
        set master [$db findMaster SDFHx${size}_$flavour]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macro_heights [expr {double([$master getHeight]) / $dbu}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Taps depend on the outline, so the two are iterated. Every row piece gets an end cap at each
# end, each macro cuts the rows beside it and its halo into one more piece, and the taps inside
# the rows came to about one for 200 um of row.
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set halo [lindex $::env(MACRO_PLACE_HALO) 1]
set cut_rows 0
foreach macro_height $macro_heights {
    set cut_rows [expr {$cut_rows + ceil(($macro_height + 2 * $halo) / $row_height)}]
}
set utilization $::env(TARGET_UTILIZATION)
set taps 0
for {set pass 0} {$pass < 4} {incr pass} {
    set total [expr {$cell_area + $macro_area + $taps * $tap_area}]
    set width [expr {sqrt(1.5 * $total / $utilization)}]
    set height [expr {$width / 1.5}]
    set rows [expr {round($height / $row_height)}]
    set taps [expr {2 * ($rows + $cut_rows) + $rows * $width / 200.0}]
}
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {$rows * $row_height}]

# The margins keep the core corner on the row, site and M4/M5 track grids, and the die at 3:2.
set margin_y 2.16
set margin_x [expr {1.5 * $margin_y}]
set core_x1 [expr {$margin_x + $width}]
set core_y1 [expr {$margin_y + $height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y $core_x1 $core_y1]
set ::env(DIE_AREA) [format "%.3f 0 %.3f %.3f" 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]]

utl::report "Outline: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2,\
 taps about [expr {round($taps)}] ([format %.1f [expr {$taps * $tap_area}]] um2)"
utl::report "Outline: core [format %.3f $width] x [format %.3f $height] um at\
 [format %.2f [expr {100.0 * $total / $width / $height}]]%, die $::env(DIE_AREA)"
