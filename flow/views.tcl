# Hand-off views of the routed block, one view a session
# VIEW is lef, sdc or liberty. A timing view is written with only its own corner's libraries
# loaded, since with several loaded the fast view takes the slow clock-to-output.

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
} else {
    # The handed-off constraints hold each mode's case analysis, as sign-off reads them.
    if {$::env(VIEW) eq "sdc"} {
        set ::env(SIGNOFF_MODE) 1
    }
    set ::clock_tree_built 1
    source $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)

    if {$::env(VIEW) eq "sdc"} {
        write_sdc $::env(VIEW_OUT)
    } else {
        # The model counts the clock source latency into every arc, so it is set to 0 here.
        set_clock_latency -source 0 [all_clocks]
        write_timing_model -library_name tania_xeq_$::env(VIEW_CORNER) -cell_name tania_xeq $::env(VIEW_OUT)
    }
}
