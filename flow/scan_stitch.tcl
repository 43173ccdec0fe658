# Scan chains and scan enable tree, after the first global placement
# Eight chains, four for each lane, scan_in[i] to scan_out[i]. A lane's flops are cut by height into
# four bands of equal count, and each band is stitched from west to east, clock group by clock
# group, snaking up and down columns, so that every chain starts at its input pin and ends at its
# output pin.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set column_width [expr {round(10.0 * $dbu)}]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set leaf_fanout 24

# flops by lane, the lane taken from the instance path, or for flops outside the lanes from the
# half of the core, when that half holds a lane
set lanes {}
set outside {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {[regexp {u_lane\D*(\d+)} [$inst getName] -> lane]} {
        dict lappend lanes $lane [list $x $y $inst]
    } else {
        lappend outside [list $x $y $inst]
    }
}
if {![dict exists $lanes 0]} {
    utl::error FLW 40 "Scan: lane 0 holds no flops"
}
foreach flop $outside {
    set lane [expr {[lindex $flop 1] >= $centre_y && [dict exists $lanes 1] ? 1 : 0}]
    dict lappend lanes $lane $flop
}
# A single lane (LANES=1) takes all eight chains.
set bands_per_lane [expr {8 / [dict size $lanes]}]

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Drops a net that nothing reads any more, and a tie cell that drove only it.
proc drop_if_unread {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    if {[llength [$net getBTerms]]} return
    set source [driver $net]
    odb::dbNet_destroy $net
    if {$source ne "" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$source getInst]
    }
}

# stitching
set chain 0
set report {}
foreach lane [lsort -integer [dict keys $lanes]] {
    set flops [lsort -integer -index 1 [dict get $lanes $lane]]
    set count [llength $flops]
    for {set band 0} {$band < $bands_per_lane} {incr band} {
        set first [expr {$band * $count / $bands_per_lane}]
        set last [expr {($band + 1) * $count / $bands_per_lane - 1}]
        # Flops on one clock net (a clock gate's output, or the free clock) stay together, and the
        # groups follow each other from west to east by their mean x. A shift path has no logic,
        # so one between two subtrees, whose clocks part near the root, fails hold at the fast
        # corner by the tree's skew and the derates on the unshared part.
        set groups {}
        foreach flop [lrange $flops $first $last] {
            set clock_net [[[lindex $flop 2] findITerm CLK] getNet]
            dict lappend groups [$clock_net getName] $flop
        }
        set ranked {}
        dict for {clock_name members} $groups {
            set sum_x 0
            foreach flop $members {
                incr sum_x [lindex $flop 0]
            }
            lappend ranked [list [expr {$sum_x / [llength $members]}] $clock_name]
        }
        set order {}
        foreach entry [lsort -integer -index 0 $ranked] {
            set members {}
            foreach flop [dict get $groups [lindex $entry 1]] {
                lassign $flop x y inst
                set column [expr {$x / $column_width}]
                set key [expr {$column % 2 ? -$y : $y}]
                lappend members [list $column $key $inst]
            }
            lappend order {*}[lsort -integer -index 0 [lsort -integer -index 1 $members]]
        }

        set net [port_net "scan_in\[$chain\]"]
        foreach entry $order {
            set inst [lindex $entry 2]
            [$inst findITerm SI] connect $net
            set net [net_of [$inst findITerm QN] "[$inst getName]_scan"]
        }

        # The output pin was tied low in the netlist. Its port buffer, if it has one, now reads the
        # last flop, else a new buffer does.
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        set out_net [$bterm getNet]
        set source [driver $out_net]
        if {$source ne "" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
            set input [[$source getInst] findITerm A]
            set old [$input getNet]
            $input disconnect
            $input connect $net
        } else {
            set old $out_net
            $bterm disconnect
            set new [odb::dbNet_create $block "scan_out_net_$chain"]
            $bterm connect $new
            set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $new
            set box [[lindex [$bterm getBPins] 0] getBBox]
            $buffer setLocation [expr {min([$box xMin], [$core xMax] - [$buffer_master getWidth])}] [$box yMin]
            $buffer setPlacementStatus PLACED
        }
        if {$old ne "NULL"} {
            drop_if_unread $old
        }
        lappend report "chain $chain lane $lane length [llength $order]"
        incr chain
    }
}
foreach line $report {
    utl::report "Scan: $line"
}

# scan enable tree
# The SE pins are split by place, halving the longer side, into groups of at most $leaf_fanout.
# Each group gets a buffer at its centre, and the buffers are grouped the same way, up to the
# net that the scan_en port (or its port buffer) drives, which also feeds the clock gates.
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

set root [port_net scan_en]
set loads [$root getITerms]
if {[llength $loads] == 1} {
    set port_buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$port_buffer getMaster] getName]]} {
        set root [[$port_buffer findITerm Y] getNet]
    }
}
set pins {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend pins [list $x $y [$inst findITerm SE]]
    }
}
set level 0
set buffers 0
while {[llength $pins] > $leaf_fanout} {
    set next {}
    set index 0
    foreach group [split_by_place $pins $leaf_fanout] {
        set name "scan_enable_${level}_$index"
        set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach pin $group {
            [lindex $pin 2] connect $net
            set sum_x [expr {$sum_x + [lindex $pin 0]}]
            set sum_y [expr {$sum_y + [lindex $pin 1]}]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list $x $y [$buffer findITerm A]]
        incr index
        incr buffers
    }
    set pins $next
    incr level
}
foreach pin $pins {
    [lindex $pin 2] connect $root
}

# The clock gates' test enables stay where synthesis and placement put them, on the root net and
# on the buffers that the placer's repair added below it. Where such a net comes to more than 32
# pins (release 2.0 adds eight SRAM clock gates), its gates' pins get buffers of their own,
# grouped by place as above.
set root_fanout 32
set front [list [port_net scan_en]]
set index 0
while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    set gate_pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] && ![string match scan_enable_* [$inst getName]]} {
            lappend front [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "SE"} {
            lassign [$inst getLocation] x y
            lappend gate_pins [list $x $y $iterm]
        }
    }
    if {[llength [$net getITerms]] <= $root_fanout + 1} continue
    foreach group [split_by_place $gate_pins $leaf_fanout] {
        set name "scan_enable_gates_$index"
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
        incr buffers
    }
    utl::report "Scan: [llength $gate_pins] clock gate test enables on [$net getName] moved below buffers"
}
utl::report "Scan: scan_en tree of $buffers buffers in $level levels"

# supplies of the new buffers
global_connect
