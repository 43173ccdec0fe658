# Global routing hook of the low-power variant
# The hold repair after the clock tree may use the kit's delay cells (HB*xp67), which the
# platform's dont-use list bars with every *xp* cell; the repair on global routing parasitics had
# only buffers, and release 2.0 took 1,760 BUFx2 and BUFx4 there. The stage sets that list again
# after this hook, so the list is replaced here by the cells it names, less the delay cells.

set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {![llength $delay_cells]} {
    utl::error FLW 80 "No delay cells found in the libraries"
}
set delay_names {}
foreach cell $delay_cells {
    lappend delay_names [get_name $cell]
}
set barred {}
foreach pattern $::env(DONT_USE_CELLS) {
    foreach cell [get_lib_cells -quiet */$pattern] {
        set name [get_name $cell]
        if {[lsearch -exact $delay_names $name] < 0 && [lsearch -exact $barred $name] < 0} {
            lappend barred $name
        }
    }
}
set ::env(DONT_USE_CELLS) $barred
unset_dont_use $delay_cells
utl::report "Global routing: [llength $delay_names] delay cells usable by the hold repair, [llength $barred] cells barred"
