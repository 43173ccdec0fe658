# Tania-XEQ release 2.3, OpenROAD-flow-scripts settings
# Release 2.1's settings and hooks, with release 2.3's build folder and netlist.

include $(dir $(lastword $(MAKEFILE_LIST)))grade_1250mhz_low_power.mk

GRADE_HOME := $(PROJECT_ROOT)/build/grade/1250mhz_release_2_3

export WORK_HOME = $(GRADE_HOME)/flow
export SYNTH_NETLIST_FILES = $(GRADE_HOME)/synth/lanes$(LANES)/tania_xeq.v
export SPARE_REPORT = $(GRADE_HOME)/spare_cells.txt

# placement: the clock gates' test enables split again after the repair
export POST_RESIZE_TCL = $(FLOW_DIR)/scan_enable_gates.tcl
