# M6 to M8 via stacks
# pdngen would fill the whole overlap of two parallel straps with vias and block M7 along it, so
# the stacks are drawn here: one every 5.4 um along each strap, on the nearest M7 track that is
# not reserved, with three cuts of each via at a pitch of 0.078 um (V6 and V7 spacing).

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set stack_pitch [expr {round(5.4 * $dbu)}]
set cut_pitch [expr {round(0.078 * $dbu)}]
set half_width [expr {[$m7 getWidth] / 2}]
set pad_overhang [expr {round(0.027 * $dbu)}]

# unreserved M7 tracks
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        dict set reserved [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
}
set free_tracks {}
foreach x [[$block findTrackGrid $m7] getGridX] {
    if {![dict exists $reserved $x]} {
        lappend free_tracks $x
    }
}
if {![dict size $reserved]} {
    utl::error FLW 30 "No M7 reservation found; the stacks would not know the free tracks"
}

proc straps {net layer} {
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend found $box
            }
        }
    }
    return $found
}

set stacks 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach upper [straps $net $m8] {
        foreach lower [straps $net $m6] {
            if {[$lower yMin] != [$upper yMin] || [$lower yMax] != [$upper yMax]} continue
            set x0 [expr {max([$lower xMin], [$upper xMin]) + $half_width}]
            set x1 [expr {min([$lower xMax], [$upper xMax]) - $half_width}]
            set y [expr {([$lower yMin] + [$lower yMax]) / 2}]
            set cuts [list [expr {$y - $cut_pitch}] $y [expr {$y + $cut_pitch}]]
            set next [expr {$x0 + $stack_pitch / 2}]
            foreach x $free_tracks {
                if {$x < $next} continue
                if {$x > $x1} break
                odb::dbSBox_create $swire $m7 [expr {$x - $half_width}] [expr {[lindex $cuts 0] - $pad_overhang}] \
                    [expr {$x + $half_width}] [expr {[lindex $cuts end] + $pad_overhang}] STRIPE
                foreach cut $cuts {
                    odb::dbSBox_create $swire $via67 $x $cut STRIPE
                    odb::dbSBox_create $swire $via78 $x $cut STRIPE
                }
                incr stacks
                set next [expr {$next + $stack_pitch}]
            }
        }
    }
}
if {$stacks == 0} {
    utl::error FLW 31 "No M6 strap lies under an M8 strap"
}
utl::report "Grid: $stacks M6 to M8 via stacks on unreserved M7 tracks"
