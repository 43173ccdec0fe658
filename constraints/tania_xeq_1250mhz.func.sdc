# Tania-XEQ 1.25 GHz grade, functional mode (ps, fF)

# clk
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in this mode. The case analysis is applied only when sign-off reads the
# file, so that the flow still times and hold-repairs the shift paths with scan_en free.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take a 10% derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# port environment
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 $outputs

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# input streams, handshakes, reset and scan
# The abutting extraction block speeds up with this block, so the inputs keep 40.2% of the period.
set_input_delay {*}$outside -max [expr {0.402 * 800}] $inputs
set_input_delay {*}$outside -min 0 $inputs

# m0/m1_axis_tready come from the quality scorer, across the same channel as the outputs, so they
# keep the block specification's 365 ps rather than a share of the period.
set_input_delay {*}$outside -max 365 [get_ports {m0_axis_tready m1_axis_tready}]

# output streams and scan
# The quality scorer sits across a channel whose wire delay does not scale with the clock, so the
# outputs keep release 1.x's 410 ps rather than a share of the period.
set_output_delay {*}$outside -max 410 $outputs
set_output_delay {*}$outside -min 0 $outputs
