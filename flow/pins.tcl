# Pins by edge: input streams and scan inputs west, output streams and scan outputs east, each
# lane level with its own half of the core, and clk, rst_n and scan_en at the middle of the north edge.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]

proc tracks {layer direction} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap position [$grid getGrid$direction] {expr {double($position) / $dbu}}]
}

proc nearest {values target} {
    set best [lindex $values 0]
    foreach value $values {
        if {abs($value - $target) < abs($best - $target)} {
            set best $value
        }
    }
    return $best
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Places the names in order from the lane's outer edge towards the centre line, on free M4 tracks,
# with each scan pin level with the band of its chain.
proc place_side {names scan_pins x y_outer y_inner} {
    set all_tracks [tracks M4 Y]
    set slots [expr {[llength $names] + [llength $scan_pins]}]
    set step [expr {($y_inner - $y_outer) / ($slots + 1)}]
    set positions {}
    for {set slot 1} {$slot <= $slots} {incr slot} {
        lappend positions [expr {$y_outer + $slot * $step}]
    }
    set chains [llength $scan_pins]
    set ordered {}
    set next_scan 0
    for {set slot 0} {$slot < $slots} {incr slot} {
        set band_slot [expr {int(($next_scan + 0.5) * $slots / double($chains))}]
        if {$next_scan < $chains && $slot >= $band_slot} {
            lappend ordered [lindex $scan_pins $next_scan]
            incr next_scan
        } else {
            lappend ordered [lindex $names [expr {$slot - $next_scan}]]
        }
    }
    foreach name $ordered y $positions {
        place_pin -pin_name $name -layer M4 -location [list $x [nearest $all_tracks $y]] -force_to_die_boundary
    }
}

set west_x [expr {double([$die xMin]) / $dbu}]
set east_x [expr {double([$die xMax]) / $dbu}]
foreach lane {0 1} y_outer [list $core_y0 $core_y1] {
    set inputs [concat [bus s${lane}_axis_tdata 64] [bus s${lane}_axis_tuser 2] \
        s${lane}_axis_tlast s${lane}_axis_tvalid s${lane}_axis_tready]
    set outputs [concat [bus m${lane}_axis_tdata 32] [bus m${lane}_axis_tuser 2] \
        m${lane}_axis_tlast m${lane}_axis_tvalid m${lane}_axis_tready]
    set chains [lmap chain {0 1 2 3} {expr {4 * $lane + $chain}}]
    if {$lane == 1} {
        set chains [lreverse $chains]
    }
    place_side $inputs [lmap chain $chains {format "scan_in\[%d\]" $chain}] $west_x $y_outer $centre_y
    place_side $outputs [lmap chain $chains {format "scan_out\[%d\]" $chain}] $east_x $y_outer $centre_y
}

# Clock, reset and scan enable sit in the gap between lane 1's line buffers and its coefficient store.
set north_y [expr {double([$die yMax]) / $dbu}]
set north_tracks [tracks M5 X]
foreach name {rst_n clk scan_en} offset {-1.0 0.0 1.0} {
    place_pin -pin_name $name -layer M5 -location [list [nearest $north_tracks [expr {$centre_x + $offset}]] $north_y] \
        -force_to_die_boundary
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 1 "Ports without a pin place: $unplaced"
}
