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

# The tree: the grade's limits, with BUFx16f as its root only, so that the levels below take BUFx4
# to BUFx12, and its registers gathered into leaves of at most 30 sinks within 45 um. Release 2.0's
# leaves below the gates had a median of 17 sinks, and its 674 leaves there drew 4.57 of its
# 7.96 mW of clock power at TT.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_enable \
    -sink_clustering_size 30 -sink_clustering_max_diameter 45 $(CTS_TREE_LIMITS)

# Each SRAM's clock gate is hung two levels above the nearest free leaf's input, one more than
# release 2.0, so that the macro's clock comes about one buffer delay earlier: release 2.0 added
# 500 hold cells at 432 SRAM input pins. The gates that land on one tree net share a BUFx12 of
# their own, driven from the net above: hung on the tree net itself, six of them slowed the free
# leaves below it, and the input port's registers came 42.9 ps after the mean at SS, over the
# 40 ps that sign-off allows registers on port paths.
export SRAM_CLOCK_LEVELS = 2
export SRAM_CLOCK_SHARED_BUFFER = BUFx12_ASAP7_75t_L

# global routing: the hold repair there may use the kit's delay cells
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/low_power_global_route.tcl
