# Worst setup slack of every endpoint of a saved stage, in functional mode at the slow corner
# One corner a session, with the constraints as sign-off reads them (scan shift off). Before the
# tree, clocks are ideal and wires are estimated from placement; from the tree on, clocks are
# propagated; once routed, the parasitics are the extracted ones.
# env: SLACK_LIBS, SLACK_ODB, SLACK_SDC, SLACK_RC, SLACK_SPEF (optional), SLACK_OUT, SLACK_MAX (ps)

foreach lib $::env(SLACK_LIBS) {
    read_liberty $lib
}
read_db $::env(SLACK_ODB)
source $::env(SLACK_RC)

set ::env(SIGNOFF_MODE) 1
set built [expr {[llength [get_cells -quiet -filter "ref_name =~ BUF*" clkbuf*]] > 0}]
if {$built} {
    set ::clock_tree_built 1
}
source $::env(SLACK_SDC)
if {$built} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(SLACK_SPEF)] && $::env(SLACK_SPEF) ne ""} {
    read_spef $::env(SLACK_SPEF)
} else {
    estimate_parasitics -placement
}

set out [open $::env(SLACK_OUT) w]
puts $out "# [expr {$built ? "propagated" : "ideal"}] clocks, worst setup slack by endpoint (ps), start of its worst path"
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $::env(SLACK_MAX)] {
    set end [get_full_name [get_property $path_end endpoint]]
    set start [get_full_name [get_property $path_end startpoint]]
    puts $out [format "%s %.1f %s" $end [get_property $path_end slack] $start]
    incr count
}
close $out
utl::report "stage slack: $count endpoints under $::env(SLACK_MAX) ps, worst [format %.1f [worst_slack -max]] ps"
