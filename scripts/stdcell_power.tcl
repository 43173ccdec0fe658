# Power of one bench run's activity on a layout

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
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    puts "POWER parasitics extracted $::env(POWER_SPEF)"
} else {
    source $::env(POWER_RC)
    estimate_parasitics -placement
    puts "POWER parasitics estimated from placement"
}

# activity of the run
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
puts "POWER BEGIN"
report_activity_annotation
report_power -digits 6
puts "POWER END"
