# Tania-XEQ 1.25 GHz grade, low-power variant (release 2.1), OpenROAD-flow-scripts settings
# Release 2.0's settings and hooks, with the variant's build folder and netlist, the operand
# delay's branch buffers after the floorplan, spare cells after the first global placement and
# the variant's clock tree.

include $(dir $(lastword $(MAKEFILE_LIST)))grade_1250mhz.mk

GRADE_HOME := $(PROJECT_ROOT)/build/grade/1250mhz_low_power

export WORK_HOME = $(GRADE_HOME)/flow
export SYNTH_NETLIST_FILES = $(GRADE_HOME)/synth/lanes$(LANES)/tania_xeq.v

# floorplan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/low_power_floorplan.tcl

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/low_power_global_place.tcl
export SPARE_REPORT = $(GRADE_HOME)/spare_cells.txt

# clock tree
export POST_CTS_TCL = $(FLOW_DIR)/low_power_cts.tcl
