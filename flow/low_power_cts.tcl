# Clock tree hook of the low-power variant
# The clock gate groups are hung first, so that the SRAM clocks, the repair and the report all see
# the tree as it stays.

source [file join [file dirname [info script]] clock_gate_groups.tcl]
source [file join [file dirname [info script]] post_cts.tcl]
