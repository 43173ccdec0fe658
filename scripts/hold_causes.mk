# Hold cells by cause, on release 2.0's final layout

FLOW_HOME ?= /opt/orfs/flow
LANES ?= 2
HOLD_CAUSES_DIR ?= build/holdcause
HOLD_CAUSES_RESULTS ?= build/grade/1250mhz/flow/results/asap7/tania_xeq/lanes$(LANES)
HOLD_CAUSES_SDC ?= constraints/tania_xeq_1250mhz.func.sdc
HOLD_CAUSES_FLOW_CONFIG ?= flow/grade_1250mhz.mk
HOLD_CAUSES_THREADS := 4

# kit views; the corners' Liberty lists are the flow's own
HOLD_CAUSES_KIT := $(FLOW_HOME)/platforms/asap7
HOLD_CAUSES_LEFS := $(HOLD_CAUSES_KIT)/lef/asap7_tech_1x_201209.lef $(HOLD_CAUSES_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(HOLD_CAUSES_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(HOLD_CAUSES_KIT)/lef/fakeram_256x64.lef \
    $(HOLD_CAUSES_KIT)/lef/fakeram7_64x256.lef
hold_causes_libs = $$($(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(HOLD_CAUSES_FLOW_CONFIG)) \
    LANES=$(LANES) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')

HOLD_CAUSES = python3 scripts/hold_causes.py --lef $(HOLD_CAUSES_LEFS) --sdc $(HOLD_CAUSES_SDC) \
    --threads $(HOLD_CAUSES_THREADS)

.PHONY: hold-causes hold-causes-ss hold-causes-cases

hold-causes:
	$(HOLD_CAUSES) --netlist $(HOLD_CAUSES_RESULTS)/6_final.v --def $(HOLD_CAUSES_RESULTS)/6_final.def \
	    --spef $(HOLD_CAUSES_RESULTS)/6_final.spef --liberty $(call hold_causes_libs,FAST) --corner FF \
	    --build $(HOLD_CAUSES_DIR)/hold_causes

# the same paths at the slow corner, where the flow repaired hold too
hold-causes-ss:
	$(HOLD_CAUSES) --netlist $(HOLD_CAUSES_RESULTS)/6_final.v --def $(HOLD_CAUSES_RESULTS)/6_final.def \
	    --spef $(HOLD_CAUSES_RESULTS)/6_final.spef --liberty $(call hold_causes_libs,SLOW) --corner SS \
	    --build $(HOLD_CAUSES_DIR)/hold_causes_ss

# bad cases
# A hold cell on an undriven net, a DEF with a hold cell that the netlist lacks and a missing SPEF
# must each stop the hold script with its own line. The tiny cases stop before the timer runs.
HOLD_CAUSES_CASES := tests/cases/hold_causes
HOLD_CAUSES_CASES_DIR := $(HOLD_CAUSES_DIR)/cases
HOLD_CAUSES_TINY = $(HOLD_CAUSES) --liberty $(call hold_causes_libs,FAST) --netlist $(HOLD_CAUSES_CASES)/untraceable.v
HOLD_CASE_UNTRACEABLE := '^FAIL hold causes: hold2 cannot be traced back to a register, SRAM or port (undriven net floating)$$'
HOLD_CASE_EXTRA := '^FAIL hold causes: the DEF has 3 hold cells and the netlist 2$$'
HOLD_CASE_ABSENT := '^FAIL hold causes: missing input: SPEF $(HOLD_CAUSES_CASES)/absent.spef$$'
hold_causes_expect = status=$$?; cat $(1); test $$status -eq 1 && grep -q $(2) $(1) \
    || { echo "hold-causes-cases: $(3) did not fail as expected"; exit 1; }

hold-causes-cases:
	@mkdir -p $(HOLD_CAUSES_CASES_DIR)
	@$(HOLD_CAUSES_TINY) --def $(HOLD_CAUSES_CASES)/tiny.def --build $(HOLD_CAUSES_CASES_DIR)/untraceable \
	    > $(HOLD_CAUSES_CASES_DIR)/untraceable.txt; \
	    $(call hold_causes_expect,$(HOLD_CAUSES_CASES_DIR)/untraceable.txt,$(HOLD_CASE_UNTRACEABLE),untraceable.v)
	@$(HOLD_CAUSES_TINY) --def $(HOLD_CAUSES_CASES)/extra_hold.def --build $(HOLD_CAUSES_CASES_DIR)/extra_hold \
	    > $(HOLD_CAUSES_CASES_DIR)/extra_hold.txt; \
	    $(call hold_causes_expect,$(HOLD_CAUSES_CASES_DIR)/extra_hold.txt,$(HOLD_CASE_EXTRA),extra_hold.def)
	@$(HOLD_CAUSES_TINY) --def $(HOLD_CAUSES_CASES)/tiny.def --spef $(HOLD_CAUSES_CASES)/absent.spef \
	    --build $(HOLD_CAUSES_CASES_DIR)/absent > $(HOLD_CAUSES_CASES_DIR)/absent.txt; \
	    $(call hold_causes_expect,$(HOLD_CAUSES_CASES_DIR)/absent.txt,$(HOLD_CASE_ABSENT),absent.spef)
	@echo "hold-causes-cases: all three bad cases failed with their own lines"
