# Clock tree power of a layout for one run's activity: groups, tree cells, clock nets and the
# registers' own clock-pin power

foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
}
foreach liberty $::env(CLOCK_LIBERTY) {
    read_liberty $liberty
}
read_def $::env(CLOCK_DEF)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)
read_saif -scope $::env(CLOCK_SCOPE) $::env(CLOCK_ACTIVITY)

proc wanted {path} {
    set handle [open $path]
    set names {}
    foreach name [split [string trim [read $handle]] \n] {
        dict set names $name 1
    }
    close $handle
    return $names
}

set out [open $::env(CLOCK_OUT) w]
proc section {name body} {
    puts $::out "begin $name"
    sta::redirect_string_begin
    uplevel 1 $body
    puts $::out [string trim [sta::redirect_string_end]]
    puts $::out "end $name"
}

section design {
    report_power -digits 6
}

# tree cells
set cell_names [wanted $::env(CLOCK_CELLS)]
set cells {}
foreach inst [get_cells *] {
    if {[dict exists $cell_names [get_full_name $inst]]} {
        lappend cells $inst
    }
}
puts $out "cells [llength $cells] of [dict size $cell_names]"
section cells {
    report_power -instances $cells -digits 6
}

# clock nets: capacitance and the activity at their driver
set net_names [wanted $::env(CLOCK_NETS)]
set nets {}
foreach net [get_nets *] {
    if {[dict exists $net_names [get_full_name $net]]} {
        lappend nets $net
    }
}
puts $out "nets [llength $nets] of [dict size $net_names]"
foreach net $nets {
    set name [get_full_name $net]
    section "net $name" {
        report_net -digits 4 [string map {[ \\[ ] \\]} $name]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
        set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
    }
    if {$driver eq ""} {
        puts $out "activity $name none"
    } else {
        puts $out "activity $name [get_property [lindex $driver 0] activity]"
    }
}

# Register data pins held still, so that the registers' internal power is what the clock pin
# costs alone.
set data_pins {}
foreach inst [get_cells *] {
    if {![regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [get_property $inst ref_name]]} continue
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
            lappend data_pins $pin
        }
    }
}
puts $out "held [llength $data_pins]"
set_power_activity -pins $data_pins -activity 0 -duty 0
section held {
    report_power -digits 6
}
close $out
puts "CLOCK DONE"
