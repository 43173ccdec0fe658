# Scan flops and the M7 reservation

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

# scan flops
# Each DFFHQNx flop becomes the SDFHx flop of the same size and flavour, which keeps CLK, D and QN
# and adds SE and SI. These stay open until the chains are stitched after global placement.
# The database swaps masters only between cells with the same pins, so the flop is made anew
# under its own name.
proc replace_flop {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
}

set swapped 0
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size flavour]} {
        replace_flop $inst [$db findMaster SDFHx${size}_$flavour]
        incr swapped
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend others "[$inst getName] ([$master getName])"
    }
}
if {[llength $others]} {
    utl::error FLW 11 "Flops without a scan twin: [lrange $others 0 9]"
}
utl::report "Scan: $swapped flops swapped to SDFH"

# M7 reservation
# Every third M7 track over the whole die is blocked for the routes of the level above.
set layer [$tech findLayer M7]
set half_width [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]
set index 0
set reserved 0
foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$index % 3 == 2} {
        odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] \
            [expr {$x + $half_width}] [$die yMax]
        incr reserved
    }
    incr index
}
utl::report "M7: $reserved of $index tracks reserved for the level above"
