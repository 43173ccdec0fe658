# Global placement hook of the low-power variant
# The spare cells come after the chains are stitched, so that no chain takes a spare flop.

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
