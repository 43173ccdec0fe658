# Tania-XEQ 1.25 GHz grade, scan shift mode (ps, fF)
# Shift is release 1.x's: the same 5 ns clock and shares of the period.

# clk
set period 5000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Every flop shifts in this mode and every clock gate is held open by its test enable. As in
# the functional mode, the case analysis is applied only when sign-off reads the file, and
# scan_en stays free in the flow.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 1 [get_ports scan_en]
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

# The ports keep the functional budgets' share of the period (365 and 410 of 909 ps).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# input streams, handshakes, reset and scan
set_input_delay {*}$outside -max [expr {0.402 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs

# output streams and scan
set_output_delay {*}$outside -max [expr {0.452 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
