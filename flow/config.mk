# Tania-XEQ on ASAP7, OpenROAD-flow-scripts settings

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))
LANES ?= 2

export DESIGN_NAME = tania_xeq
export DESIGN_NICKNAME = tania_xeq
export PLATFORM = asap7
export FLOW_VARIANT = lanes$(LANES)
export WORK_HOME = $(PROJECT_ROOT)/build/flow
export NUM_CORES = 8

# synthesis is run outside the flow
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/lanes$(LANES)/tania_xeq.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/tania_xeq.func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# libraries: LVT and SLVT, slow corner for repair, fast corner for hold
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# floorplan
# The outline was fixed at RTL freeze from the frozen scan netlist (52% starting utilization,
# 3:2); a hard macro's outline is set at chip level, so no netlist may move it.
export CORE_AREA = 3.240 2.160 214.488 143.100
export DIE_AREA = 0 0 217.728 145.260
# Synthesis buffers go before placement, which builds its own trees.
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/pre_floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_stacks.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# clock tree
# BUFx4 to BUFx16f in LVT: the flops are LVT, so the tree's delay follows theirs across corners
# and adds nothing to the SLVT share, and the strong sizes keep register clock pins well under
# the 60 ps slew limit at the typical corner. CTS_TREE_LIMITS (skew and slew) comes from the
# tool include.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ARGS = -buf_list {$(CTS_BUF_LIST)} -root_buf BUFx16f_ASAP7_75t_L $(CTS_TREE_LIMITS)
# Port budgets follow the tree, so the timing repair runs after the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# routing
# The kit ships no layout for the fakeram macros, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*
