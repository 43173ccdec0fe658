# Standard-cell power of one layout by unit, lane and kind
# Included by the Makefile, whose kit views and grade folders it takes:
#   make power-breakdown POWER_BREAKDOWN_NETLIST=...

POWER_BREAKDOWN_DIR ?= build/breakdown
POWER_BREAKDOWN_NETLIST ?= $(GRADE_RESULTS)/6_final.v
POWER_BREAKDOWN_DEF ?= $(GRADE_RESULTS)/6_final.def
POWER_BREAKDOWN_SPEF ?= $(GRADE_SIGNOFF_RUN)/parasitics/TT.spef
POWER_BREAKDOWN_SAIF ?= $(GRADE_DIR)/checks/stdcell_power/workload.design.saif
POWER_BREAKDOWN_SDC ?= $(GRADE_SDC)
POWER_BREAKDOWN_OUTPUT ?= $(POWER_BREAKDOWN_DIR)/breakdown.txt
POWER_BREAKDOWN_EXPECT_MW ?=
POWER_BREAKDOWN_CHECK_FLOP ?=
POWER_BREAKDOWN_THREADS := 4

POWER_BREAKDOWN = python3 scripts/power_breakdown.py --liberty $(TYPICAL_LIBERTY) $(MACRO_LIBERTY)

.PHONY: power-breakdown power-breakdown-release-2.0 power-breakdown-cases
power-breakdown:
	$(POWER_BREAKDOWN) --netlist $(POWER_BREAKDOWN_NETLIST) --def $(POWER_BREAKDOWN_DEF) \
	    $(if $(POWER_BREAKDOWN_SPEF),--spef $(POWER_BREAKDOWN_SPEF)) --saif $(POWER_BREAKDOWN_SAIF) \
	    --sdc $(POWER_BREAKDOWN_SDC) --rc flow/set_rc.tcl --platform $(ASAP7) --lef $(KIT_LEFS) \
	    --threads $(POWER_BREAKDOWN_THREADS) --build $(POWER_BREAKDOWN_DIR)/$(basename $(notdir $(POWER_BREAKDOWN_OUTPUT))) \
	    --output $(POWER_BREAKDOWN_OUTPUT) $(if $(POWER_BREAKDOWN_EXPECT_MW),--expect-mw $(POWER_BREAKDOWN_EXPECT_MW)) \
	    $(if $(POWER_BREAKDOWN_CHECK_FLOP),--check-flop '$(POWER_BREAKDOWN_CHECK_FLOP)')

# Release 2.0 at sign-off's TT parasitics and the workload run of its standard-cell power check,
# which gave 38.43 mW.
power-breakdown-release-2.0:
	$(MAKE) --no-print-directory power-breakdown \
	    POWER_BREAKDOWN_OUTPUT=$(POWER_BREAKDOWN_DIR)/release_2.0.txt POWER_BREAKDOWN_EXPECT_MW=38.43

# bad cases
# Hand-written reports of a tiny netlist: the good one must pass, and each bad one must fail with
# its own line. A missing instance shows as a leftover, a duplicated one as such.
POWER_BREAKDOWN_CASES := tests/cases/power_breakdown
POWER_BREAKDOWN_CASES_DIR := $(POWER_BREAKDOWN_DIR)/cases
POWER_BREAKDOWN_CASE = python3 scripts/power_breakdown.py --liberty $(TYPICAL_LIBERTY) --build $(POWER_BREAKDOWN_CASES_DIR)
power_breakdown_fails = status=$$?; cat $(POWER_BREAKDOWN_CASES_DIR)/$(1).log; test $$status -eq 1 \
    && grep -q $(2) $(POWER_BREAKDOWN_CASES_DIR)/$(1).log || { echo "power-breakdown-cases: $(1) did not fail as expected"; exit 1; }

power-breakdown-cases:
	@mkdir -p $(POWER_BREAKDOWN_CASES_DIR)
	@$(POWER_BREAKDOWN_CASE) --report $(POWER_BREAKDOWN_CASES)/good.rpt --netlist $(POWER_BREAKDOWN_CASES)/tiny.v \
	    --output $(POWER_BREAKDOWN_CASES_DIR)/good.txt > $(POWER_BREAKDOWN_CASES_DIR)/good.log; \
	    status=$$?; cat $(POWER_BREAKDOWN_CASES_DIR)/good.log; test $$status -eq 0 \
	    && grep -q '^PASS power breakdown: parts 7.565 mW' $(POWER_BREAKDOWN_CASES_DIR)/good.log \
	    || { echo "power-breakdown-cases: the good report did not pass"; exit 1; }
	@$(POWER_BREAKDOWN_CASE) --report $(POWER_BREAKDOWN_CASES)/missing_instance.rpt --netlist $(POWER_BREAKDOWN_CASES)/tiny.v \
	    --output $(POWER_BREAKDOWN_CASES_DIR)/missing_instance.txt > $(POWER_BREAKDOWN_CASES_DIR)/missing_instance.log; \
	    $(call power_breakdown_fails,missing_instance,'^FAIL power breakdown: the parts add up to 7.264 mW. report_power gives 7.565 mW')
	@$(POWER_BREAKDOWN_CASE) --report $(POWER_BREAKDOWN_CASES)/duplicated_instance.rpt --netlist $(POWER_BREAKDOWN_CASES)/tiny.v \
	    --output $(POWER_BREAKDOWN_CASES_DIR)/duplicated_instance.txt > $(POWER_BREAKDOWN_CASES_DIR)/duplicated_instance.log; \
	    $(call power_breakdown_fails,duplicated_instance,'^FAIL power breakdown: instance hold1 reported twice')
	@$(POWER_BREAKDOWN_CASE) --report $(POWER_BREAKDOWN_CASES)/unattributed.rpt --netlist $(POWER_BREAKDOWN_CASES)/tiny_dead.v \
	    --output $(POWER_BREAKDOWN_CASES_DIR)/unattributed.txt > $(POWER_BREAKDOWN_CASES_DIR)/unattributed.log; \
	    $(call power_breakdown_fails,unattributed,'^FAIL power breakdown: 1 unattributed instances. first _9_')
	@$(POWER_BREAKDOWN_CASE) --report $(POWER_BREAKDOWN_CASES)/unparsed.rpt --netlist $(POWER_BREAKDOWN_CASES)/tiny.v \
	    --output $(POWER_BREAKDOWN_CASES_DIR)/unparsed.txt > $(POWER_BREAKDOWN_CASES_DIR)/unparsed.log; \
	    $(call power_breakdown_fails,unparsed,'^FAIL power breakdown: unparsed line .Sequential')
	@$(POWER_BREAKDOWN_CASE) --report $(POWER_BREAKDOWN_CASES)/truncated.rpt --netlist $(POWER_BREAKDOWN_CASES)/tiny.v \
	    --output $(POWER_BREAKDOWN_CASES_DIR)/truncated.txt > $(POWER_BREAKDOWN_CASES_DIR)/truncated.log; \
	    $(call power_breakdown_fails,truncated,'^FAIL power breakdown: the power report .*truncated.rpt ends before END')
	@$(POWER_BREAKDOWN_CASE) --report $(POWER_BREAKDOWN_CASES)/empty.rpt --netlist $(POWER_BREAKDOWN_CASES)/tiny.v \
	    --output $(POWER_BREAKDOWN_CASES_DIR)/empty.txt > $(POWER_BREAKDOWN_CASES_DIR)/empty.log; \
	    $(call power_breakdown_fails,empty,'^FAIL power breakdown: the power report .*empty.rpt is missing or empty')
	@$(POWER_BREAKDOWN_CASE) --report $(POWER_BREAKDOWN_CASES)/hand_check.rpt --netlist $(POWER_BREAKDOWN_CASES)/tiny.v \
	    --output $(POWER_BREAKDOWN_CASES_DIR)/hand_check.txt > $(POWER_BREAKDOWN_CASES_DIR)/hand_check.log; \
	    $(call power_breakdown_fails,hand_check,'^FAIL power breakdown: hand check of .*Liberty gives 1.2628 uW at CLK. the timer 1.5000 uW')
	@$(POWER_BREAKDOWN_CASE) --report $(POWER_BREAKDOWN_CASES)/good.rpt --netlist $(POWER_BREAKDOWN_CASES)/tiny.v --expect-mw 7.2 \
	    --output $(POWER_BREAKDOWN_CASES_DIR)/expected_figure.txt > $(POWER_BREAKDOWN_CASES_DIR)/expected_figure.log; \
	    $(call power_breakdown_fails,expected_figure,'^FAIL power breakdown: report_power gives 7.565 mW .* figure is 7.20 mW')
	@$(POWER_BREAKDOWN_CASE) --netlist $(POWER_BREAKDOWN_CASES)/tiny.v --saif $(POWER_BREAKDOWN_CASES)/empty.saif \
	    --def $(POWER_BREAKDOWN_DEF) --sdc $(POWER_BREAKDOWN_SDC) --lef $(KIT_LEFS) \
	    --output $(POWER_BREAKDOWN_CASES_DIR)/empty_activity.txt > $(POWER_BREAKDOWN_CASES_DIR)/empty_activity.log; \
	    $(call power_breakdown_fails,empty_activity,'^FAIL power breakdown: input .*empty.saif is missing or empty')
	@echo "power-breakdown-cases: the good report passed and every bad one failed with its own line"
