# Timing repair behind the clock tree
# The port budgets count from the mean clock arrival, which exists only now, so the constraints
# are read again before setup and hold are repaired.

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
