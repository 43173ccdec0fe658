# Clock gate test enables after the placer's repair
# The repair may gather the clock gates' test enables under a slew buffer of its own, past the 32
# pins that a net of the scan enable tree may drive (release 2.3's first layout had 39 on one).
# Such a net's gate pins go below buffers of their own, grouped by place as in the scan stitch.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set net_fanout 32
set group_fanout 24

proc split_by_place {pins limit} {
    if {[llength $pins] <= $limit} {
        return [list $pins]
    }
    set xs [lmap pin $pins {lindex $pin 0}]
    set ys [lmap pin $pins {lindex $pin 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_by_place [lrange $sorted $half end] $limit]]
}

set front [list [[$block findBTerm scan_en] getNet]]
set seen {}
set index 0
while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set gate_pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            lappend front [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "SE"} {
            lassign [$inst getLocation] x y
            lappend gate_pins [list $x $y $iterm]
        }
    }
    if {[llength [$net getITerms]] <= $net_fanout} continue
    foreach group [split_by_place $gate_pins $group_fanout] {
        set name "scan_enable_resized_$index"
        set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
        set gate_net [odb::dbNet_create $block $name]
        [$buffer findITerm Y] connect $gate_net
        set sum_x 0
        set sum_y 0
        foreach pin $group {
            [lindex $pin 2] disconnect
            [lindex $pin 2] connect $gate_net
            set sum_x [expr {$sum_x + [lindex $pin 0]}]
            set sum_y [expr {$sum_y + [lindex $pin 1]}]
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        incr index
    }
    utl::report "Scan: [llength $gate_pins] clock gate test enables on [$net getName] moved below buffers"
}
utl::report "Scan: $index buffers added below the repair's scan enable nets"
global_connect
