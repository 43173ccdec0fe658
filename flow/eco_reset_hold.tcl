# Reset hold ECO on release 1.1's routed database
# Each lane's input port and output port take their reset from rst_port_n & rst_lane_n. Every
# input pin in a lane's port logic that rst_pin_n's buffer tree reaches moves to a new net that
# carries that term, or its complement where the pin took rst_pin_n inverted. Each net comes from
# a new two-input gate placed on fill beside its pins. Only the touched nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START) 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir $::env(ECO_OUT)
file mkdir $eco_dir

proc eco_error {id message} {
    utl::error FLW $id "ECO: $message"
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^INV} [[$inst getMaster] getName]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# buffer tree of a register's output
# Returns the tree's nets, each with its polarity (1 where it carries the register's value
# inverted), and its input pins on other cells.
proc register_tree {register} {
    set output [output_iterm $register]
    if {$output eq ""} {
        eco_error 101 "[$register getName] drives no net"
    }
    set inverted [expr {[[$output getMTerm] getName] eq "QN"}]
    set nets [dict create]
    set sinks {}
    set front [list [list [$output getNet] $inverted]]
    while {[llength $front]} {
        set next {}
        foreach item $front {
            lassign $item net polarity
            if {[dict exists $nets [$net getName]]} continue
            dict set nets [$net getName] $polarity
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_buffer $inst] || [is_inverter $inst]} {
                    set flip [is_inverter $inst]
                    lappend next [list [[output_iterm $inst] getNet] [expr {$polarity ^ $flip}]]
                } else {
                    lappend sinks [list $iterm $polarity]
                }
            }
        }
        set front $next
    }
    list $nets $sinks
}

# registers that a pin's cell reaches through logic
proc reached_registers {inst} {
    set registers {}
    set seen [dict create]
    set front [list $inst]
    while {[llength $front]} {
        set next {}
        foreach cell $front {
            if {[dict exists $seen [$cell getName]]} continue
            dict set seen [$cell getName] 1
            if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} {
                lappend registers [$cell getName]
                continue
            }
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                if {[llength [[$iterm getNet] getBTerms]]} {
                    eco_error 102 "[$inst getName] reaches the port [[lindex [[$iterm getNet] getBTerms] 0] getName]"
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        lappend next [$load getInst]
                    }
                }
            }
        }
        set front $next
    }
    return $registers
}

# reset registers
set lanes [split $::env(ECO_LANES)]
set pin_register [$block findInst {rst_pin_n$_DFF_P_}]
if {$pin_register eq "NULL"} {
    eco_error 103 "no register rst_pin_n"
}
set lane_registers [dict create]
foreach lane $lanes {
    set register [$block findInst "$lane.rst_lane_n\$_DFF_P_"]
    if {$register eq "NULL"} {
        eco_error 104 "no register $lane.rst_lane_n"
    }
    dict set lane_registers $lane $register
}

# pins that take rst_pin_n, by lane and port
# A pin stays where it is on a lane's own reset register or on a scan input. Every other pin must
# reach only the registers of one lane's input port or output port.
lassign [register_tree $pin_register] pin_nets pin_sinks
set groups [dict create]
foreach item $pin_sinks {
    lassign $item iterm polarity
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set name [$inst getName]
    if {[[$inst getMaster] isSequential] && ($pin eq "SI" || [lsearch -exact [dict values $lane_registers] $inst] >= 0)} {
        utl::report "ECO: $name/$pin stays on rst_pin_n"
        continue
    }
    set group ""
    foreach register [reached_registers $inst] {
        set this ""
        foreach lane $lanes {
            if {[regexp "^[string map {. \\.} $lane]\\.(u_front_end\\.u_input_port|u_output_port)\\." $register -> port]} {
                set this "$lane [lindex [split $port .] end]"
            }
        }
        if {$this eq ""} {
            eco_error 105 "$name/$pin reaches $register, outside the lanes' ports"
        }
        if {$group ne "" && $group ne $this} {
            eco_error 106 "$name/$pin reaches both $group and $this"
        }
        set group $this
    }
    if {$group eq ""} {
        eco_error 107 "$name/$pin reaches no register"
    }
    dict lappend groups $group [list $iterm $polarity]
}
if {[dict size $groups] != 2 * [llength $lanes]} {
    eco_error 108 "rst_pin_n reaches [dict size $groups] port groups, [expr {2 * [llength $lanes]}] expected"
}

# nearest inverted net of a tree to a point
proc nearest_inverted {nets point} {
    set block [ord::get_db_block]
    set best ""
    dict for {name polarity} $nets {
        if {!$polarity} continue
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [center [$iterm getInst]] x y
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $net]
            }
        }
    }
    if {$best eq ""} {
        eco_error 109 "no inverted net in the tree"
    }
    lindex $best 1
}

# a place on fill near a point
# Only fill may lie under the new cell, and the cells placed before it count as taken.
set taken {}
proc fill_place {master point} {
    global taken
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set width [$master getWidth]
    set search [expr {15 * $dbu}]
    lassign $point px py
    set best ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_y [$row_box yMin]
        if {abs($row_y - $py) > $search} continue
        set site [[$row getSite] getWidth]
        set first [expr {max([$row_box xMin], $px - $search)}]
        set first [expr {[$row_box xMin] + (($first - [$row_box xMin]) / $site) * $site}]
        set last [expr {min([$row_box xMax], $px + $search) - $width}]
        set cells {}
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box yMin] >= [$row_box yMax] || [$box yMax] <= $row_y} continue
            if {[$box xMax] <= $first || [$box xMin] >= $last + $width} continue
            if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
            lappend cells [list [$box xMin] [$box xMax]]
        }
        foreach box $taken {
            lassign $box x0 y0 x1 y1
            if {$y0 >= [$row_box yMax] || $y1 <= $row_y} continue
            lappend cells [list $x0 $x1]
        }
        for {set x $first} {$x <= $last} {incr x $site} {
            set free 1
            foreach cell $cells {
                if {[lindex $cell 1] > $x && [lindex $cell 0] < $x + $width} {
                    set free 0
                    break
                }
            }
            if {!$free} continue
            set distance [expr {abs($x + $width / 2 - $px) + abs($row_y + [$row_box dy] / 2 - $py)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x $row_y [$row getOrient] [$row_box dy]]
            }
        }
    }
    if {$best eq ""} {
        eco_error 110 "no fill within 15 um of ([expr {double($px) / $dbu}], [expr {double($py) / $dbu}]) for [$master getName]"
    }
    lassign $best distance x y orient height
    lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    return [list $x $y $orient $distance]
}

# gates
# The taps are inverted nets of the two trees, so the term is a NOR of them and its complement
# an OR.
set cells [dict create 0 $::env(ECO_POSITIVE_CELL) 1 $::env(ECO_NEGATIVE_CELL)]
set plans {}
foreach group [lsort [dict keys $groups]] {
    lassign $group lane port
    set sinks [dict get $groups $group]
    set xs {}
    set ys {}
    foreach item $sinks {
        lassign [center [[lindex $item 0] getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set point [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    set pin_tap [nearest_inverted $pin_nets $point]
    lassign [register_tree [dict get $lane_registers $lane]] lane_nets lane_sinks
    set lane_tap [nearest_inverted $lane_nets $point]
    foreach polarity {0 1} {
        set pins [lmap item $sinks {expr {[lindex $item 1] == $polarity ? [lindex $item 0] : [continue]}}]
        if {![llength $pins]} continue
        set master [[ord::get_db] findMaster [dict get $cells $polarity]]
        if {$master eq "NULL"} {
            eco_error 111 "no cell [dict get $cells $polarity]"
        }
        set place [fill_place $master $point]
        set tag [regsub -all {\.} "$lane.$port" _]
        set name [expr {$polarity ? "eco_reset_hold_${tag}_inverted" : "eco_reset_hold_$tag"}]
        set net_name [expr {$polarity ? "rst_ports_$tag" : "rst_ports_n_$tag"}]
        lappend plans [dict create name $name net $net_name master $master \
            place $place taps [list $pin_tap $lane_tap] pins $pins]
    }
}

# edits
global_route -start_incremental
remove_fillers
set edits [open $eco_dir/edits.txt w]
set new_cells {}
foreach plan $plans {
    set master [dict get $plan master]
    set gate [odb::dbInst_create $block $master [dict get $plan name]]
    set net [odb::dbNet_create $block [dict get $plan net]]
    lassign [dict get $plan taps] pin_tap lane_tap
    set inputs [lmap mterm [$master getMTerms] {expr {[$mterm getIoType] eq "INPUT" ? [$mterm getName] : [continue]}}]
    if {[llength $inputs] != 2} {
        eco_error 112 "[$master getName] has [llength $inputs] inputs"
    }
    [$gate findITerm [lindex $inputs 0]] connect $pin_tap
    [$gate findITerm [lindex $inputs 1]] connect $lane_tap
    [$gate findITerm Y] connect $net
    lassign [dict get $plan place] x y orient distance
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus LOCKED
    lappend new_cells $gate
    puts $edits "cell [dict get $plan name] [$master getName] [lindex $inputs 0]=[$pin_tap getName] [lindex $inputs 1]=[$lane_tap getName] Y=[$net getName]"
    foreach iterm [dict get $plan pins] {
        set old [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect $net
        puts $edits "pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] $old [$net getName]"
    }
    utl::report [format "ECO: %s (%s) at (%.3f, %.3f) %s, %.3f um from its pins' centre; inputs %s and %s; %d pins" \
        [dict get $plan name] [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient \
        [expr {double($distance) / $dbu}] [$pin_tap getName] [$lane_tap getName] [llength [dict get $plan pins]]]
}
close $edits
global_connect
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
utl::report "ECO: [llength $new_cells] gates added"

# routes of the touched nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
    eco_error 113 "the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# timing through the gates
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(RESULTS_DIR)/5_4_eco.spef
}
set gate_pins [lmap gate $new_cells {expr {"[$gate getName]/Y"}}]
report_checks -path_delay max -through [get_pins $gate_pins] -format full_clock_expanded
report_checks -path_delay min -through [get_pins $gate_pins] -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
exit
