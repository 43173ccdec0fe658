# SRAM clock gating ECO on the routed release 1.0 database
# Each macro's own clock buffer (sram_clock_buffer_N) is replaced by one integrated clock gate,
# driven from the buffer's input net, enabled by the macro's chip enable and test-enabled from
# the scan enable net of the gate that clocks the macro's read data register. Each gate is placed
# beside its old buffer, on fill where that leaves room, and only logic cells next to it may move.
# Then the touched nets are routed again, hold cells go where the change took hold margin, the
# gaps are filled and the database is saved for the final report.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START) 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# gate cells
# Every gate is ICGx5p33DC unless the size table names another size of the same footprint for
# its macro.
set gate_master [[ord::get_db] findMaster $::env(ECO_GATE_CELL)]
if {$gate_master eq "NULL"} {
    utl::error FLW 70 "ECO: no cell $::env(ECO_GATE_CELL)"
}
set gate_width [$gate_master getWidth]
set gate_sizes {}
if {[info exists ::env(ECO_GATE_SIZES)] && $::env(ECO_GATE_SIZES) ne ""} {
    source $::env(ECO_GATE_SIZES)
}

proc is_fill {inst} {
    regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

proc output_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# macros, their buffers and the nets that the gates take
set changes {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set clock_net [[$inst findITerm clk] getNet]
    set driver [output_iterm $clock_net]
    set buffer [expr {$driver eq "" ? "" : [$driver getInst]}]
    if {$buffer eq "" || ![string match sram_clock_buffer_* [$buffer getName]]} {
        utl::error FLW 71 "ECO: the clock pin of $name is not driven by an SRAM clock buffer"
    }
    set wrapper [regsub {\.u_macro$} $name ""]
    set neighbour [$block findInst $wrapper.u_gate_read.u_icg]
    if {$neighbour eq "NULL"} {
        set neighbour [$block findInst [regsub {\.u_ram$} $wrapper ""].u_gate_read.u_icg]
    }
    if {$neighbour eq "NULL"} {
        utl::error FLW 72 "ECO: no read data clock gate beside $name"
    }
    set scan_net [[$neighbour findITerm SE] getNet]
    set enable_net [[$inst findITerm ce_in] getNet]
    if {$scan_net eq "NULL" || $enable_net eq "NULL"} {
        utl::error FLW 73 "ECO: $name has no chip enable or scan enable net"
    }
    lappend changes [dict create macro $name buffer $buffer gate_name $wrapper.u_gate_macro.u_icg \
        clock_in [[$buffer findITerm A] getNet] clock_out $clock_net enable $enable_net scan $scan_net]
}
if {[llength $changes] != 8} {
    utl::error FLW 74 "ECO: [llength $changes] SRAM clock buffers found, 8 expected"
}

# cells that stay
# Registers, clock gates and clock buffers keep their places, as do macros, taps and fixed cells.
proc stays {inst} {
    if {[$inst isFixed] || [[$inst getMaster] isSequential]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# place for each gate
# The gate is four times as wide as the buffer. It goes where its width covers only fill and the
# buffer's own sites if such a place lies within about six microns, which adds under 1 fF to the
# macro's clock pin; otherwise it covers logic cells, which the legalizer then moves aside, but
# never a cell that stays.
set search [expr {8 * $dbu}]
set logic_cost [expr {6 * $dbu}]
set places {}
foreach change $changes {
    set buffer [dict get $change buffer]
    set box [$buffer getBBox]
    set buffer_x [$box xMin]
    set buffer_y [$box yMin]
    set buffer_center [expr {([$box xMin] + [$box xMax]) / 2}]

    set nearby {}
    foreach inst [$block getInsts] {
        set other [$inst getBBox]
        if {[$other xMax] < $buffer_x - $search - $gate_width || [$other xMin] > $buffer_x + $search + $gate_width} continue
        if {abs([$other yMin] - $buffer_y) > $search} continue
        lappend nearby $inst
    }

    set best ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_y [$row_box yMin]
        if {abs($row_y - $buffer_y) > 6 * [$row_box dy]} continue
        set site [[$row getSite] getWidth]
        set first [expr {max([$row_box xMin], $buffer_x - $search)}]
        set first [expr {[$row_box xMin] + (($first - [$row_box xMin]) / $site) * $site}]
        for {set x $first} {$x + $gate_width <= min([$row_box xMax], $buffer_x + $search + $gate_width)} {incr x $site} {
            set free 1
            set logic 0
            foreach inst $nearby {
                set other [$inst getBBox]
                if {[$other yMin] != $row_y} continue
                if {[$other xMax] <= $x || [$other xMin] >= $x + $gate_width} continue
                if {$inst eq $buffer || [is_fill $inst]} continue
                if {[stays $inst]} {
                    set free 0
                    break
                }
                set logic 1
            }
            if {!$free} continue
            set distance [expr {abs($x + $gate_width / 2 - $buffer_center) + abs($row_y - $buffer_y)}]
            set cost [expr {$distance + $logic * $logic_cost}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $distance $x $row_y [$row getOrient]]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 75 "ECO: no place near [$buffer getName] that covers no register or clock cell"
    }
    lappend places $best
}

# edits
global_route -start_incremental
set gates {}
foreach change $changes place $places {
    lassign $place cost distance x y orient
    set buffer [dict get $change buffer]
    set buffer_name [$buffer getName]
    odb::dbInst_destroy $buffer

    set master $gate_master
    if {[dict exists $gate_sizes [dict get $change macro]]} {
        set master [[ord::get_db] findMaster [dict get $gate_sizes [dict get $change macro]]]
        if {$master eq "NULL" || [$master getWidth] != $gate_width} {
            utl::error FLW 79 "ECO: [dict get $gate_sizes [dict get $change macro]] is no size of $::env(ECO_GATE_CELL)"
        }
    }
    set gate [odb::dbInst_create $block $master [dict get $change gate_name]]
    [$gate findITerm CLK] connect [dict get $change clock_in]
    [$gate findITerm GCLK] connect [dict get $change clock_out]
    [$gate findITerm ENA] connect [dict get $change enable]
    [$gate findITerm SE] connect [dict get $change scan]
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus LOCKED
    lappend gates $gate
    utl::report [format "ECO: %s (%s) replaces %s at (%.3f, %.3f) %s, %.3f um from it; enable %s, test enable %s" \
        [$gate getName] [$master getName] $buffer_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient \
        [expr {double($distance) / $dbu}] [[dict get $change enable] getName] [[dict get $change scan] getName]]
}
global_connect

# tree buffers that drive several gates
# A gate's clock pin takes about 5 fF more than the buffer's input. Where one tree buffer drives
# the clock of several gates (the six line buffers share one), that load slows its whole branch,
# registers included, so the buffer takes the next size of the tree's list.
set clock_sizes [list BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L]
set gate_inputs {}
foreach change $changes {
    dict incr gate_inputs [[dict get $change clock_in] getName]
}
set resized {}
dict for {net_name count} $gate_inputs {
    if {$count < 2} continue
    set driver [[output_iterm [$block findNet $net_name]] getInst]
    set size [lsearch -exact $clock_sizes [[$driver getMaster] getName]]
    if {$size < 0 || $size == [llength $clock_sizes] - 1} {
        utl::error FLW 77 "ECO: [$driver getName] drives $count gates and cannot take a larger size"
    }
    set master_name [lindex $clock_sizes [expr {$size + 1}]]
    utl::report "ECO: [$driver getName] drives $count gates on $net_name, resized from [[$driver getMaster] getName] to $master_name"
    $driver swapMaster [[ord::get_db] findMaster $master_name]
    $driver setPlacementStatus LOCKED
    lappend resized $driver
}
global_connect

# legalization around the gates
# The fill goes (it comes back at the end), every cell is locked but the logic cells under a gate
# or a resized buffer, and those move to the nearest free sites.
proc under {inst cells} {
    set box [$inst getBBox]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$box yMin] == [$cell_box yMin] && [$box xMin] < [$cell_box xMax] && [$box xMax] > [$cell_box xMin]} {
            return 1
        }
    }
    return 0
}

proc lock_placed {except} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $except $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

remove_fillers
set placed_cells [concat $gates $resized]
set movable {}
set locations {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $placed_cells $inst] >= 0} continue
    dict set locations [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED" && ![stays $inst] && [under $inst $placed_cells]} {
        lappend movable $inst
    }
}
set locked [lock_placed $movable]
detailed_placement
unlock $locked

set moved {}
dict for {name location} $locations {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne $location} {
        lassign $location x y
        lassign [$inst getLocation] new_x new_y
        lappend moved $name
        utl::report [format "ECO: moved %s (%s) by %.3f, %.3f um" $name [[$inst getMaster] getName] \
            [expr {double($new_x - $x) / $dbu}] [expr {double($new_y - $y) / $dbu}]]
    }
}
utl::report "ECO: [llength $moved] cells moved"
global_connect
check_placement -verbose

# routes of the touched nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# hold cells
# The gates' clock pins load the tree nets that drove the buffers, and the six on one net slow the
# branch below it by up to 10 ps at FF even with its buffer a size up. Only registers clocked below
# those nets can have lost hold slack to the change. For the repair alone their clock pins take
# ECO_HOLD_MARGIN of hold uncertainty on top of the constraints' 8 ps, so that only their ends get
# hold cells, and only where they miss that margin. No other cell moves or changes size.
# The parasitics are read back for each corner, since one read leaves the fast corner's hold some
# picoseconds off the sign-off figure.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(RESULTS_DIR)/5_4_eco.spef
}

proc is_clock_cell {inst} {
    regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]
}
set branch_pins {}
set front [lsort -unique [lmap change $changes {dict get $change clock_in}]]
while {[llength $front]} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_clock_cell $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
                lappend branch_pins [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    set front $next
}
utl::report "ECO: [llength $branch_pins] register clock pins below the gates' input nets"
set_clock_uncertainty -hold [expr {8 + $::env(ECO_HOLD_MARGIN)}] [get_pins $branch_pins]
report_worst_slack -min

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
set locked [lock_placed {}]
repair_timing -hold -hold_missed_only -skip_size_down -skip_cell_moves -skip_placing_again
detailed_placement
unlock $locked
set hold_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend hold_cells $name
        utl::report "ECO: hold cell $name ([[$inst getMaster] getName])"
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        utl::error FLW 80 "ECO: hold repair resized $name"
    }
}
utl::report "ECO: [llength $hold_cells] hold cells"
unset_clock_uncertainty -hold [get_pins $branch_pins]
global_connect
check_placement -verbose

# fill and the routes of the hold cells' nets
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
    utl::error FLW 76 "ECO: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
exit
