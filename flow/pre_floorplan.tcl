# Repair in this step keeps to the cells that the later steps may use.
set_dont_use $::env(DONT_USE_CELLS)
