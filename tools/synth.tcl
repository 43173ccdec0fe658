# gatesyn synthesis of tania_xeq for ASAP7, slow corner, LVT and SLVT
# usage: gatesyn tools/synth.tcl FILE_LIST LANES SDC OUT_DIR THREADS

lassign $argv file_list lanes sdc_file out_dir threads
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count $threads

# cell libraries, macros last
foreach vt {L SL} {
    foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                   OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                   SEQ_${vt}VT_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[subst $group]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib
flow_source $platform/setRC.tcl

# SLVT cells leak most. A higher price on them keeps their share under a third of the cells.
# Synthesis also aims 5% beyond the derate of the layout, to leave room for the clock tree and routes.
set_layout_estimate -figures {leak_price 0.2 derate 0.05}

# Registers must map one to one onto scan flops with a twin, so DFFHQx4 (no scan twin),
# negative-edge and asynchronous flops and latches stay out. The clock gates come from the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources, with -include and -define lines
set options {}
set sources {}
set list [open $file_list]
foreach line [split [string trim [read $list]] \n] {
    if {[string match -* $line]} {
        lappend options {*}$line
    } else {
        lappend sources $line
    }
}
close $list
read_rtl -top tania_xeq -parameter LANES=$lanes {*}$options {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/tania_xeq.v
