# Macro placement
# Lane 0 takes the south half and lane 1 the north half, mirrored (MX). Each lane's three line
# buffers stand in a row on its outer edge in the western half, with routing channels between them,
# and its coefficient store on the outer edge east of the centre. Every macro has its pins on its
# west side, flush with the core edge, with a halo around it.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set channel [expr {round(10.0 * $dbu)}]
set halo [expr {round(2.0 * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]

# Puts a macro with its lower left corner at x, and its edge on the core edge of the lane, moved
# inwards by less than one M4 pitch so that its M4 pins lie on tracks.
proc place_macro {inst x lane} {
    global block core m4_tracks m4_pitch halo dbu
    set master [$inst getMaster]
    set orient [expr {$lane == 0 ? "R0" : "MX"}]
    set height [$master getHeight]
    set pin_y {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        break
    }
    if {$lane == 0} {
        set y [$core yMin]
        set pin [expr {$y + $pin_y}]
        set shift [expr {(($pin - [lindex $m4_tracks 0]) % $m4_pitch + $m4_pitch) % $m4_pitch}]
        set shift [expr {$shift == 0 ? 0 : $m4_pitch - $shift}]
        set y [expr {$y + $shift}]
    } else {
        set y [expr {[$core yMax] - $height}]
        set pin [expr {$y + $height - $pin_y}]
        set shift [expr {(($pin - [lindex $m4_tracks 0]) % $m4_pitch + $m4_pitch) % $m4_pitch}]
        set y [expr {$y - $shift}]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    utl::report "Macro [$inst getName] [$master getName] $orient at\
 [format "%.3f %.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]"
}

# The lane number follows "u_lane" in the instance path.
set line_buffers {}
set stores {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp {u_lane\D*(\d+)} $name -> lane]} {
        utl::error FLW 20 "Macro $name is in no lane"
    }
    if {[regexp {u_line_buffer_(\d)} $name -> index]} {
        dict set line_buffers $lane $index $inst
    } elseif {[regexp {u_coef_store} $name]} {
        dict set stores $lane $inst
    } else {
        utl::error FLW 21 "Macro $name is neither a line buffer nor a coefficient store"
    }
}

foreach lane [dict keys $line_buffers] {
    set x [expr {[$core xMin] + $channel}]
    foreach index {0 1 2} {
        set inst [dict get $line_buffers $lane $index]
        set x [expr {($x - [$core xMin]) / $site_width * $site_width + [$core xMin]}]
        place_macro $inst $x $lane
        set x [expr {$x + [[$inst getMaster] getWidth] + $channel}]
    }
    set x [expr {[$core xMin] + int(0.6 * $core_width) / $site_width * $site_width}]
    place_macro [dict get $stores $lane] $x $lane
}
