# SRAM clocks at one corner: arrival, slew, hold at every SRAM input and setup at each clock gate
# One corner a session, as sign-off times them. Lines start with a key, so that two databases can
# be compared line by line.

foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_ODB)

# functional mode as sign-off reads it
set ::env(SIGNOFF_MODE) 1
set ::clock_tree_built 1
source $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

# arrivals of the registers and of each SRAM
source [file join [file dirname [info script]] clock_report.tcl]
set corner $::env(REPORT_CORNER)

proc pin_value {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        error "sram_clock_report: no $property at [get_full_name $pin]"
    }
    return $value
}

set srams [lsort [lmap cell [get_cells -filter "ref_name =~ fakeram*" *] {get_full_name $cell}]]
if {[llength $srams] != 8} {
    error "sram_clock_report: [llength $srams] SRAMs found, 8 expected"
}

foreach sram $srams {
    set clock_pin [get_pins $sram/clk]

    # clock pin slew and the cell that drives it
    set slew [expr {max([pin_value $clock_pin slew_max_rise], [pin_value $clock_pin slew_max_fall])}]
    set driver ""
    foreach pin [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
        set driver [get_property [get_property $pin instance] ref_name]
    }
    puts [format "slew %s %s: %.1f ps at clk, driven by %s" $corner $sram $slew $driver]

    # hold at every data, address and control input
    # Inputs tied to a constant (the unused write data bits) have no path and are counted apart.
    set worst ""
    set count 0
    set untimed 0
    foreach pin [get_pins $sram/* -filter "direction == input"] {
        if {[get_full_name $pin] eq "$sram/clk"} continue
        set slack [get_property $pin slack_min]
        if {$slack eq "INF"} {
            incr untimed
            continue
        }
        puts [format "hold_pin %s %s %.1f" $corner [get_full_name $pin] $slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
        incr count
    }
    puts [format "hold %s %s: worst %.1f ps of %d inputs, at %s; %d inputs without a path" \
        $corner $sram $worst $count $worst_pin $untimed]

    # setup of the chip enable at the macro, and of the enable at a gate that clocks the macro
    puts [format "setup %s %s/ce_in: %.1f ps" $corner $sram [pin_value [get_pins $sram/ce_in] slack_max]]
    foreach pin [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
        set gate [get_property $pin instance]
        if {[string match ICG* [get_property $gate ref_name]]} {
            set enable [get_pins [get_full_name $gate]/ENA]
            puts [format "setup %s %s: %.1f ps" $corner [get_full_name $enable] [pin_value $enable slack_max]]
        }
    }
}
