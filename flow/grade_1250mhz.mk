# Tania-XEQ 1.25 GHz grade (release 2.0), OpenROAD-flow-scripts settings
# Release 1.x's settings, with the grade's build folder, netlist and constraints. The outline,
# pins, macro places, grid and hooks are release 1.x's; the clock hooks hang each SRAM's own clock
# gate, which the grade's netlist has from synthesis, where release 1.x hung a buffer.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

GRADE_HOME := $(PROJECT_ROOT)/build/grade/1250mhz

export WORK_HOME = $(GRADE_HOME)/flow
export SYNTH_NETLIST_FILES = $(GRADE_HOME)/synth/lanes$(LANES)/tania_xeq.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/tania_xeq_1250mhz.func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# The SRAM clock gates drive the 25 fF macro clock pins where release 1.x had a BUFx8; this gate
# is near that buffer in delay and slew there (release 1.1's ECO, which placed the same size).
export SRAM_CLOCK_GATE_CELL = ICGx5p33DC_ASAP7_75t_L
