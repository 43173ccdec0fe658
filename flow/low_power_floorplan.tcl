# Floorplan hook of the low-power variant

source [file join [file dirname [info script]] post_floorplan.tcl]
source [file join [file dirname [info script]] operand_delay_branches.tcl]
