# Clock gate groups of the low-power variant
# Registers behind different clock gates that feed each other directly see the tree's skew between
# their gates, and at FF the timer's derate on the unshared part of the two clock paths turns a
# few picoseconds of skew into 15 or more, which the hold repair then pays for in delay cells.
# Each group below is a set of gates in one lane whose registers feed each other; the hook hangs
# the group's gates on the tree buffer of the group's first gate, so the group's clock paths part
# only below that buffer. Tree buffers that are left without loads are removed. A first trial hung
# each group on a new buffer one level up; those buffers loaded the tree's upper nets, and the
# free leaves below them came late enough to fail the port register skew at SS.

set block [ord::get_db_block]

# name, then gate instances below the lane, first gate first
set clock_gate_groups {
    operand_delay {u_gate_head.u_icg u_operand_delay.u_gate_stage_1.u_icg
                   u_operand_delay.g_entry*.u_gate.u_icg u_operand_delay.u_gate_stage_7.u_icg}
    window        {u_front_end.u_window.u_gate_window.u_icg u_front_end.u_window.u_gate_slot_*.u_icg}
    configuration {u_config.g_collect*.u_gate.u_icg u_coef_banks.g_bank*.u_gate.u_icg}
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_tree_buffer {inst} {
    regexp {^BUF} [[$inst getMaster] getName]
}

set lanes {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*u_lane[0-9]+)\.u_gate_head\.u_icg$} [$inst getName] -> lane]} {
        lappend lanes $lane
    }
}
if {![llength $lanes]} {
    utl::error FLW 70 "Clock gate groups: no lane's head gate found"
}

set index 0
set removed 0
foreach lane [lsort $lanes] {
    dict for {group patterns} $clock_gate_groups {
        # the group's gates in pattern order
        set gates {}
        foreach pattern $patterns {
            set found {}
            foreach inst [$block getInsts] {
                if {[string match "$lane.$pattern" [$inst getName]]} {
                    lappend found $inst
                }
            }
            if {![llength $found]} {
                utl::error FLW 71 "Clock gate group $group of $lane: no gate matches $pattern"
            }
            lappend gates {*}[lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
        }

        # the first gate's tree buffer and net
        set net [[[lindex $gates 0] findITerm CLK] getNet]
        set first_driver [clock_driver $net]
        if {$first_driver eq "" || ![is_tree_buffer [$first_driver getInst]]} {
            utl::error FLW 72 "Clock gate group $group of $lane: the first gate is not driven by a tree buffer"
        }
        set buffer [$first_driver getInst]
        incr index

        # the gates move to it, and the tree buffers they leave without loads go
        set old_nets {}
        foreach gate $gates {
            set clk [$gate findITerm CLK]
            set old [$clk getNet]
            $clk disconnect
            $clk connect $net
            if {[lsearch -exact $old_nets $old] < 0} {
                lappend old_nets $old
            }
        }
        while {[llength $old_nets]} {
            set next {}
            foreach old $old_nets {
                set loads 0
                foreach iterm [$old getITerms] {
                    if {[$iterm isInputSignal]} {
                        incr loads
                    }
                }
                set driver [clock_driver $old]
                if {$loads || $driver eq "" || ![is_tree_buffer [$driver getInst]]} continue
                set above [[[$driver getInst] findITerm A] getNet]
                odb::dbInst_destroy [$driver getInst]
                odb::dbNet_destroy $old
                incr removed
                if {[lsearch -exact $next $above] < 0} {
                    lappend next $above
                }
            }
            set old_nets $next
        }
        utl::report "Clock gate group $group of $lane: [llength $gates] gates on [$buffer getName] ([[$buffer getMaster] getName])"
    }
}
utl::report "Clock gate groups: $index groups, $removed tree buffers left without loads removed"
