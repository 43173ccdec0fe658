# Flag path class, channel bits, tuser[1] and the tready arcs of each output port at one corner
# Setup at the slow corner and hold at the fast one, with the layout's extracted parasitics and
# the constraints as sign-off reads them (scan shift off).
# env: TIMING_LIBS, TIMING_ODB, TIMING_SPEF, TIMING_SDC, TIMING_CORNER (ss or ff)

foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_db $::env(TIMING_ODB)
set ::env(SIGNOFF_MODE) 1
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

set delay [expr {$::env(TIMING_CORNER) eq "ss" ? "max" : "min"}]
puts "corner $::env(TIMING_CORNER) $delay"

proc worst {label from to} {
    global delay
    set arguments [list -path_delay $delay -group_path_count 1]
    if {$from ne ""} {
        lappend arguments -from $from
    }
    set paths [find_timing_paths {*}$arguments -to $to]
    if {[llength $paths] == 0} {
        puts "$label none"
        return
    }
    set path [lindex $paths 0]
    puts [format "%s %.1f %s" $label [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

foreach lane {0 1} {
    set cells [get_cells -quiet "*lane${lane}.u_output_port.m_axis_tdata*"]
    set prefix [regsub {\.m_axis_tdata.*$} [get_full_name [lindex $cells 0]] ""]
    set slots [get_cells -quiet "$prefix.g_slot*"]
    set pointer [get_cells -quiet "$prefix.read_pointer*"]
    foreach bit {30 31} {
        set pin [get_pins "$prefix.m_axis_tdata\\\[$bit\\\]*/D"]
        worst "lane $lane flag $bit slots" $slots $pin
        worst "lane $lane flag $bit pointer" $pointer $pin
    }
    set channel_pins {}
    for {set bit 0} {$bit < 28} {incr bit} {
        lappend channel_pins [get_pins "$prefix.m_axis_tdata\\\[$bit\\\]*/D"]
    }
    worst "lane $lane channels" "" $channel_pins
    worst "lane $lane tuser1" "" [get_pins "$prefix.m_axis_tuser\\\[1\\\]*/D"]
    worst "lane $lane tready" [get_ports "m${lane}_axis_tready"] [all_registers -data_pins]
}
