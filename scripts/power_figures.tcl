# Power of the final layout for one load's activity

foreach liberty $::env(POWER_LIBERTY) {
    read_liberty $liberty
}
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# parasitics
# The extraction leaves out nets that drive nothing (unused adder and SRAM outputs), so only a
# driver with a load counts as unextracted.
read_spef $::env(POWER_SPEF)
set listing $::env(POWER_UNEXTRACTED)
report_parasitic_annotation -report_unannotated > $listing
set handle [open $listing]
set drivers 0
set unextracted 0
foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) unannotated drivers} $name -> count]} {
        set drivers $count
        continue
    }
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        puts "UNEXTRACTED $name"
        incr unextracted
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        puts "UNEXTRACTED $name"
        incr unextracted
    }
}
close $handle
puts "PARASITICS $drivers $unextracted"

# activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

puts "POWER BEGIN"
report_power -digits 6
puts "POWER END"

# SRAM macros
set macros {}
foreach cell $::env(POWER_MACROS) {
    foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $cell" *] {
        lappend macros $inst
    }
}
if {[llength $macros]} {
    puts "MACROS BEGIN"
    report_power -instances $macros -digits 6
    puts "MACROS END"
}
foreach inst $macros {
    set duty {}
    foreach pin [get_pins -of_objects $inst] {
        set port [get_property $pin lib_pin_name]
        if {$port in {ce_in we_in}} {
            dict set duty $port [lindex [get_property $pin activity] 1]
        }
    }
    puts "MACRO [get_property $inst ref_name] [dict get $duty ce_in] [dict get $duty we_in] [get_full_name $inst]"
}

# The origin is that of the activity the power was computed with, which is not always what
# read_saif annotated: the timer never carries activity across a macro's clock-to-output arc.
set left [open $::env(POWER_UNANNOTATED) w]
set origins {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} {
        continue
    }
    set linked [expr {[$inst liberty_cell] ne "NULL"}]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        if {!$linked} {
            puts "NOLIB [get_property $inst ref_name] [get_full_name $inst]"
            break
        }
        set origin [lindex [get_property $pin activity] 2]
        dict incr origins $origin
        if {$origin ni {saif clock}} {
            puts $left "[get_full_name $pin] $origin"
        }
    }
}
close $left
dict for {origin count} $origins {
    puts "PINS $origin $count"
}
puts "POWER DONE"
