# made-up constraints for the Liberty check's case: one input with a delay of its own
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set inputs [all_inputs -no_clocks]
set_input_delay -max 365 $inputs
set_input_delay -max 860 [get_ports {din[0]}]
set_output_delay -max 410 [all_outputs]
