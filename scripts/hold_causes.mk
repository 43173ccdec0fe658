# Hold cells by cause and clock tree power by level, on release 2.0's final layout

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
HOLD_CAUSES_TYPICAL_LIBERTY := \
    $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT,$(wildcard $(HOLD_CAUSES_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib.gz))) \
    $(foreach vt,LVT SLVT,$(HOLD_CAUSES_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) \
    $(HOLD_CAUSES_KIT)/lib/NLDM/fakeram_256x64.lib $(HOLD_CAUSES_KIT)/lib/NLDM/fakeram7_64x256.lib

# Sign-off's TT extraction and the full-load bench run's activity, which the grade's sign-off leaves
CLOCK_LEVELS_SPEF ?= build/signoff/grade_1250mhz/parasitics/TT.spef
CLOCK_LEVELS_ACTIVITY ?= build/grade/1250mhz/checks/stdcell_power/workload.design.saif

HOLD_CAUSES = python3 scripts/hold_causes.py --lef $(HOLD_CAUSES_LEFS) --sdc $(HOLD_CAUSES_SDC) \
    --threads $(HOLD_CAUSES_THREADS)
CLOCK_LEVELS = python3 scripts/clock_levels.py --lef $(HOLD_CAUSES_LEFS) --sdc $(HOLD_CAUSES_SDC) \
    --threads $(HOLD_CAUSES_THREADS)

.PHONY: hold-causes hold-causes-ss clock-levels hold-causes-cases

hold-causes:
	$(HOLD_CAUSES) --netlist $(HOLD_CAUSES_RESULTS)/6_final.v --def $(HOLD_CAUSES_RESULTS)/6_final.def \
	    --spef $(HOLD_CAUSES_RESULTS)/6_final.spef --liberty $(call hold_causes_libs,FAST) --corner FF \
	    --build $(HOLD_CAUSES_DIR)/hold_causes

# the same paths at the slow corner, where the flow repaired hold too
hold-causes-ss:
	$(HOLD_CAUSES) --netlist $(HOLD_CAUSES_RESULTS)/6_final.v --def $(HOLD_CAUSES_RESULTS)/6_final.def \
	    --spef $(HOLD_CAUSES_RESULTS)/6_final.spef --liberty $(call hold_causes_libs,SLOW) --corner SS \
	    --build $(HOLD_CAUSES_DIR)/hold_causes_ss

clock-levels:
	$(CLOCK_LEVELS) --netlist $(HOLD_CAUSES_RESULTS)/6_final.v --def $(HOLD_CAUSES_RESULTS)/6_final.def \
	    --spef $(CLOCK_LEVELS_SPEF) --liberty $(HOLD_CAUSES_TYPICAL_LIBERTY) --activity $(CLOCK_LEVELS_ACTIVITY) \
	    --build $(HOLD_CAUSES_DIR)/clock_levels

# bad cases
# A hold cell on an undriven net, a DEF with a hold cell that the netlist lacks and a missing SPEF
# must each stop the hold script with its own line; a flop clocked through an AND gate and a
# missing activity file must stop the clock script. The tiny cases stop before the timer runs, so
# their DEF stands in for the parasitics and the activity.
HOLD_CAUSES_CASES := tests/cases/hold_causes
HOLD_CAUSES_CASES_DIR := $(HOLD_CAUSES_DIR)/cases
HOLD_CAUSES_TINY = $(HOLD_CAUSES) --liberty $(call hold_causes_libs,FAST) --netlist $(HOLD_CAUSES_CASES)/untraceable.v
CLOCK_LEVELS_TINY = $(CLOCK_LEVELS) --liberty $(HOLD_CAUSES_TYPICAL_LIBERTY) --def $(HOLD_CAUSES_CASES)/tiny.def \
    --spef $(HOLD_CAUSES_CASES)/tiny.def
HOLD_CASE_UNTRACEABLE := '^FAIL hold causes: hold2 cannot be traced back to a register, SRAM or port (undriven net floating)$$'
HOLD_CASE_EXTRA := '^FAIL hold causes: the DEF has 3 hold cells and the netlist 2$$'
HOLD_CASE_ABSENT := '^FAIL hold causes: missing input: SPEF $(HOLD_CAUSES_CASES)/absent.spef$$'
CLOCK_CASE_LOGIC := '^FAIL clock levels: the clock net clk reaches clock_and/A (AND2x2_ASAP7_75t_L), no clock pin$$'
CLOCK_CASE_ABSENT := '^FAIL clock levels: missing input: activity $(HOLD_CAUSES_CASES)/absent.saif$$'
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
	@$(CLOCK_LEVELS_TINY) --netlist $(HOLD_CAUSES_CASES)/logic_clock.v --activity $(HOLD_CAUSES_CASES)/tiny.def \
	    --build $(HOLD_CAUSES_CASES_DIR)/logic_clock > $(HOLD_CAUSES_CASES_DIR)/logic_clock.txt; \
	    $(call hold_causes_expect,$(HOLD_CAUSES_CASES_DIR)/logic_clock.txt,$(CLOCK_CASE_LOGIC),logic_clock.v)
	@$(CLOCK_LEVELS_TINY) --netlist $(HOLD_CAUSES_CASES)/untraceable.v --activity $(HOLD_CAUSES_CASES)/absent.saif \
	    --build $(HOLD_CAUSES_CASES_DIR)/absent_activity > $(HOLD_CAUSES_CASES_DIR)/absent_activity.txt; \
	    $(call hold_causes_expect,$(HOLD_CAUSES_CASES_DIR)/absent_activity.txt,$(CLOCK_CASE_ABSENT),absent.saif)
	@echo "hold-causes-cases: all five bad cases failed with their own lines"
