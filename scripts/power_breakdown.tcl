# Power of every instance for one bench run's activity, then of the registers with their data at rest

foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach liberty $::env(POWER_LIBERTY) {
    read_liberty $liberty
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# parasitics
set report $::env(BREAKDOWN_REPORT)
set out [open $report w]
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts $out "BREAKDOWN parasitics extracted $::env(POWER_SPEF)"
} else {
    source $::env(POWER_RC)
    estimate_parasitics -placement
    puts $out "BREAKDOWN parasitics estimated from placement"
}

# activity of the run
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
puts $out "BREAKDOWN activity $::env(POWER_ACTIVITY)"
puts $out "POWER BEGIN"
close $out
report_activity_annotation >> $report
report_power -digits 6 >> $report
set out [open $report a]
puts $out "POWER END"

# ports, whose nets the database holds
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    set net [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $out "PORT [$bterm getName] [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]] $net"
}

# Cells are told apart by their Liberty pins: a register has a register clock, a clock gate
# has a clock input but no register clock, and a memory is a macro.
proc cell_kind {cell} {
    if {[get_property $cell is_memory]} {
        return macro
    }
    set clock 0
    foreach port [get_lib_pins -of_objects $cell] {
        if {[get_property $port is_register_clock]} {
            return register
        }
        if {[get_property $port is_clock]} {
            set clock 1
        }
    }
    return [expr {$clock ? "gate" : "logic"}]
}

# every instance at full activity
set scene [sta::cmd_scene]
set physical 0
set registers {}
set data_pins {}
set kinds [dict create]
foreach inst [get_cells *] {
    set cell [get_lib_cells -quiet -of_objects $inst]
    if {$cell eq "" || $cell eq "NULL"} {
        incr physical
        continue
    }
    set cell_name [get_name $cell]
    if {![dict exists $kinds $cell_name]} {
        dict set kinds $cell_name [cell_kind $cell]
    }
    set kind [dict get $kinds $cell_name]
    set name [get_full_name $inst]
    set pins [get_pins -of_objects $inst]
    if {$kind eq "logic"} {
        # hold cells of the repair, and the low-power variant's operand delay branch buffers
        if {[string match hold* $name] || [string match operand_branch_* $name]} {
            set kind hold
        } else {
            foreach pin $pins {
                if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
                    set kind clock
                }
            }
        }
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage
    puts $out "INST $name $cell_name $kind $internal $switching $leakage"
    foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        # an output left open (a spare cell's) has no net
        if {$net eq "" || $net eq "NULL"} {
            set net -
        } else {
            set net [get_full_name $net]
        }
        set direction [get_property $pin direction]
        puts $out "PIN $name [get_name $pin] $direction $net"
        if {$kind eq "register" && $net ne "-" && ![get_property [sta::Pin_liberty_port $pin] is_register_clock]} {
            lappend data_pins $pin
        }
    }
    if {$kind eq "register"} {
        lappend registers $inst
    }
}
puts $out "PHYSICAL $physical"

# Every register input but the clock, and every register output, is set to no transitions at the
# duty the run gave it, so that state-dependent Liberty tables keep their weights.
# The duties are all read first, because each change makes the timer propagate activity anew.
set duties {}
foreach pin $data_pins {
    lappend duties [lindex [get_property $pin activity] 1]
}
foreach pin $data_pins duty $duties {
    sta::set_power_pin_activity $pin 0.0 $duty
}
foreach inst [get_cells *] {
    if {[get_lib_cells -quiet -of_objects $inst] ni {"" NULL}} {
        lassign [sta::instance_power $inst $scene] internal switching leakage
        puts $out "QUIET [get_full_name $inst] $internal $switching $leakage"
    }
}

# one register's clock pin against its Liberty tables
if {[info exists ::env(BREAKDOWN_CHECK_FLOP)] && $::env(BREAKDOWN_CHECK_FLOP) ne ""} {
    set flop [get_cells $::env(BREAKDOWN_CHECK_FLOP)]
} else {
    set flop [lindex $registers 0]
}
puts $out "CHECK [get_full_name $flop] [get_name [get_lib_cells -of_objects $flop]] [sta::time_ui_sta 1.0]"
foreach pin [get_pins -of_objects $flop] {
    lassign [get_property $pin activity] density duty origin
    set clock [get_property [sta::Pin_liberty_port $pin] is_register_clock]
    puts $out "CHECKPIN [get_name $pin] $clock $density $duty [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]"
}
puts $out "END"
close $out
