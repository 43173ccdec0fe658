# Clock tree hook of the low-power variant

source [file join [file dirname [info script]] operand_delay_clock.tcl]
source [file join [file dirname [info script]] post_cts.tcl]
