# Clock arrivals and the worst hold path through each hold cell, fast corner

foreach lef $::env(HOLD_LEFS) {
    read_lef $lef
}
foreach liberty $::env(HOLD_LIBERTY) {
    read_liberty $liberty
}
read_def $::env(HOLD_DEF)

# Port budgets count from the mean register arrival once the tree exists. scan_en stays free, as
# in the flow's hold repair, so that the shift paths are timed in this mode too.
set ::clock_tree_built 1
source $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
if {$::env(HOLD_SPEF) ne ""} {
    read_spef $::env(HOLD_SPEF)
} else {
    puts "HOLD no parasitics, wires count as zero"
}

set out [open $::env(HOLD_OUT) w]

# clock pins of registers, clock gates and SRAMs
set clock_pins {}
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $cell]} {
        set pin_name CLK
    } elseif {[string match ICG* $cell]} {
        set pin_name CLK
    } elseif {[string match fakeram* $cell]} {
        set pin_name clk
    } else {
        continue
    }
    set pin [get_pins -quiet [get_full_name $inst]/$pin_name]
    if {$pin eq ""} {
        puts $out "noclock [get_full_name $inst]"
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $out "clock [get_full_name $inst] $early $late"
}

# worst hold path through each hold cell, clock paths in full
set handle [open $::env(HOLD_CELLS)]
set names [split [string trim [read $handle]] \n]
close $handle
foreach name $names {
    set pin [get_pins -quiet $name/Y]
    if {$pin eq ""} {
        puts $out "nopin $name"
        continue
    }
    sta::redirect_string_begin
    report_checks -through $pin -path_delay min -format full_clock_expanded -digits 3
    set text [sta::redirect_string_end]
    puts $out "path $name"
    puts $out [string trim $text]
    puts $out "end $name"
}
close $out
puts "HOLD DONE"
