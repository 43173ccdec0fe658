# wire values for estimates and the grid's drop analysis

source $::env(PLATFORM_DIR)/setRC.tcl

# The technology LEF gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
