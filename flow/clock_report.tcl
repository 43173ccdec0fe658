# Clock insertion delay and skew at each corner
# Latency is the mean of the early and late arrival of the rising edge at a clock pin, derates
# included. Registers are the flops, SRAMs are listed apart, and clock gates are left out.

proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_report: no rising clk arrival at [get_full_name $pin] ($corner)"
    }
    return [list $early $late]
}

foreach corner [lmap scene [sta::scenes] {$scene name}] {
    set registers {}
    set srams {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set cell [get_property [get_property $pin instance] ref_name]
        if {[string match ICG* $cell]} continue
        lassign [clock_arrival $pin $corner] early late
        if {[string match fakeram* $cell]} {
            lappend srams [list [get_full_name [get_property $pin instance]] $early $late]
        } else {
            lappend registers [expr {($early + $late) / 2}]
        }
    }
    if {![llength $registers]} {
        error "clock_report: clk reaches no register"
    }
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts [format "clock %s: %d registers, insertion %.1f min %.1f mean %.1f max, skew %.1f ps" \
        $corner [llength $registers] $low $mean $high [expr {$high - $low}]]
    foreach sram $srams {
        lassign $sram name early late
        set latency [expr {($early + $late) / 2}]
        puts [format "clock %s: SRAM %s at %.1f ps, %+.1f from the register mean" \
            $corner $name $latency [expr {$latency - $mean}]]
    }
}
