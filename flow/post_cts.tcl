# SRAM clocks and timing repair behind the clock tree

set block [ord::get_db_block]

proc is_clock_buffer {inst} {
    regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# leaf buffers of the free tree
# The walk starts at the clock net and passes through the tree's buffers, never through a clock
# gate, so every leaf found here clocks its registers without an enable.
set leaves {}
set front [list [$block findNet clk]]
while {[llength $front]} {
    set next {}
    foreach net $front {
        set drives_flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_clock_buffer $inst]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend next $out
                }
            } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
                set drives_flops 1
            }
        }
        set source [driver $net]
        if {$drives_flops && $source ne "" && [is_clock_buffer [$source getInst]]} {
            lappend leaves [$source getInst]
        }
    }
    set front $next
}
if {![llength $leaves]} {
    utl::error FLW 51 "The clock tree has no leaf buffer outside the clock gates"
}

# SRAM clock pins
# Each SRAM gets a BUFx8 of its own beside its clock pin, driven from one level above the nearest
# free leaf buffer, which puts it within about 15 ps of the register mean. The pin is 25 fF: hung
# straight on an upper net, two of them slowed every leaf below by about 50 ps. An SRAM with a
# clock gate of its own (release 2.0) gets that gate there in place of the buffer, sized by
# SRAM_CLOCK_GATE_CELL when it is set. SRAM_CLOCK_LEVELS (default 1) sets how many levels above
# the leaf buffer's input the SRAM's buffer or gate is driven from: each level moves the macro's
# clock earlier by about one buffer delay, which the SRAM inputs' hold gains and their setup pays.
set sram_clock_levels 1
if {[info exists ::env(SRAM_CLOCK_LEVELS)]} {
    set sram_clock_levels $::env(SRAM_CLOCK_LEVELS)
}
set index 0
foreach inst_name $::sram_clock_pins {
    set pin [[$block findInst $inst_name] findITerm clk]
    set box [$pin getBBox]
    set pin_x [$box xMin]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set source [[$best findITerm A] getNet]
    for {set level 0} {$level < $sram_clock_levels} {incr level} {
        set parent [driver $source]
        if {$parent eq "" || ![is_clock_buffer [$parent getInst]]} break
        set source [[[$parent getInst] findITerm A] getNet]
    }
    if {[dict exists $::sram_clock_gates $inst_name]} {
        # The macro's own clock gate takes the buffer's part, beside the macro's clock pin.
        set buffer [$block findInst [dict get $::sram_clock_gates $inst_name]]
        if {[info exists ::env(SRAM_CLOCK_GATE_CELL)]} {
            $buffer swapMaster [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE_CELL)]
        }
        [$buffer findITerm CLK] connect $source
        set width [[$buffer getMaster] getWidth]
        $buffer setLocation [expr {max($pin_x - 2 * [$block getDbUnitsPerMicron] - $width, [[$block getCoreArea] xMin])}] $pin_y
    } else {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] "sram_clock_buffer_$index"]
        set net [odb::dbNet_create $block "sram_clock_$index"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $pin connect $net
        $buffer setLocation [expr {max($pin_x - 4 * [$block getDbUnitsPerMicron], [[$block getCoreArea] xMin])}] $pin_y
        incr index
    }
    $buffer setPlacementStatus PLACED
    utl::report "Clock: $inst_name on [$buffer getName], driven by [$source getName] above [$best getName]"
}

# SRAM_CLOCK_SHARED_BUFFER (a buffer cell) gives the SRAM gates that the loop above hung on one
# tree net a buffer of their own, driven from the net one level above, at the gates' centre. Their
# clock pins and wires then load that buffer, not the tree net, whose other leaves they had slowed;
# the gates' arrival stays about that of the net they were hung on.
if {[info exists ::env(SRAM_CLOCK_SHARED_BUFFER)] && [dict size $::sram_clock_gates]} {
    set shared {}
    dict for {inst_name gate_name} $::sram_clock_gates {
        set gate [$block findInst $gate_name]
        dict lappend shared [[[$gate findITerm CLK] getNet] getName] $gate
    }
    set shared_index 0
    dict for {net_name gates} $shared {
        set net [$block findNet $net_name]
        set parent [driver $net]
        if {$parent eq "" || ![is_clock_buffer [$parent getInst]]} {
            utl::error FLW 53 "SRAM clock net $net_name is not driven by a tree buffer"
        }
        set above [[[$parent getInst] findITerm A] getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_SHARED_BUFFER)] \
            "sram_clock_shared_$shared_index"]
        set shared_net [odb::dbNet_create $block "sram_clock_shared_net_$shared_index"]
        $shared_net setSigType CLOCK
        [$buffer findITerm A] connect $above
        [$buffer findITerm Y] connect $shared_net
        set x 0
        set y 0
        foreach gate $gates {
            set clk [$gate findITerm CLK]
            $clk disconnect
            $clk connect $shared_net
            lassign [$gate getLocation] gate_x gate_y
            incr x $gate_x
            incr y $gate_y
        }
        $buffer setLocation [expr {$x / [llength $gates]}] [expr {$y / [llength $gates]}]
        $buffer setPlacementStatus PLACED
        utl::report "Clock: [llength $gates] SRAM gates on [$buffer getName], driven by [$above getName] above $net_name"
        incr shared_index
    }
}
global_connect
detailed_placement

# the tree before repair, for diagnosis
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# The port budgets count from the mean clock arrival, which exists only now, so the constraints
# are read again before setup and hold are repaired.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The platform bars every *xp* cell, the delay cells among them. Hold repair may use these, at
# two to three times a small buffer's delay for the same area.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
source [file join [file dirname [info script]] clock_report.tcl]
