# Checks of the hand-off views: Liberty models against the ports and budgets, and the scan chain description

BUILD ?= build
VIEWS_DIR ?= build/views
FINAL_NETLIST ?= build/flow/results/asap7/tania_xeq/lanes2/6_final.v
SIGNOFF_RUN ?= build/signoff/final
FLOW_HOME ?= /opt/orfs/flow
HANDOFF_DIR ?= $(BUILD)/handoff

FUNC_SDC ?= constraints/tania_xeq.func.sdc
SHIFT_SDC ?= constraints/tania_xeq.shift.sdc
TOP_RTL ?= rtl/tania_xeq.sv
SCAN_LIBERTY ?= $(foreach vt,LVT SLVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

CHECK_LIBERTY = python3 scripts/check_liberty.py --sdc $(FUNC_SDC)
# --from-arrival counts the port budgets from the mean register clock arrival, as the constraints
# do, in place of the clock pin (release 2.0, whose clock insertion is most of its output budget).
LIBERTY_BUDGET_FLAGS ?=
SCAN_CHAINS = python3 scripts/scan_chains.py --liberty $(SCAN_LIBERTY) --shift-sdc $(SHIFT_SDC)

.PHONY: check-liberty check-liberty-cases scan-chains scan-chains-cases

# Arcs on both corners; budgets and the comparison with sign-off on the slow one only. Both run,
# and the target fails if either fails.
check-liberty:
	@status=0; \
	$(CHECK_LIBERTY) --rtl $(TOP_RTL) --liberty $(VIEWS_DIR)/tania_xeq_ss.lib --budgets --signoff $(SIGNOFF_RUN) \
	    --layout $(VIEWS_DIR)/tania_xeq.gds $(LIBERTY_BUDGET_FLAGS) || status=1; \
	$(CHECK_LIBERTY) --rtl $(TOP_RTL) --liberty $(VIEWS_DIR)/tania_xeq_ff.lib || status=1; \
	exit $$status

scan-chains:
	$(SCAN_CHAINS) --netlist $(FINAL_NETLIST) --output $(VIEWS_DIR)/tania_xeq.scan_chains.txt

# bad cases
# Each must fail with the line its fault provokes; a check that merely cannot run does not count.
LIBERTY_CASES := tests/cases/check_liberty
expect_line = grep -q $(2) $(1) || { echo "$(3): missed $(2)"; exit 1; }

check-liberty-cases:
	@mkdir -p $(HANDOFF_DIR)
	@$(CHECK_LIBERTY) --liberty $(LIBERTY_CASES)/bad_model.lib --rtl $(LIBERTY_CASES)/case_top.sv --top xeq_case \
	    --budgets > $(HANDOFF_DIR)/bad_model.txt; \
	status=$$?; cat $(HANDOFF_DIR)/bad_model.txt; test $$status -eq 1
	@$(call expect_line,$(HANDOFF_DIR)/bad_model.txt,'^FAIL arcs: din\[1\] has no hold_rising arc to clk',bad model)
	@$(call expect_line,$(HANDOFF_DIR)/bad_model.txt,'^FAIL budget: dout clock-to-output .* over its 472 ps budget',bad model)
	@$(CHECK_LIBERTY) --liberty $(LIBERTY_CASES)/truncated.lib --rtl $(LIBERTY_CASES)/case_top.sv --top xeq_case \
	    > $(HANDOFF_DIR)/truncated.txt; \
	status=$$?; cat $(HANDOFF_DIR)/truncated.txt; test $$status -eq 1
	@$(call expect_line,$(HANDOFF_DIR)/truncated.txt,'^FAIL unreadable: .*file ends inside a group',truncated model)
	@$(CHECK_LIBERTY) --liberty $(LIBERTY_CASES)/bad_model.lib --rtl $(LIBERTY_CASES)/case_top.sv --top xeq_case \
	    --budgets --signoff $(LIBERTY_CASES)/signoff_late_clock --from-arrival > $(HANDOFF_DIR)/late_clock.txt; \
	status=$$?; cat $(HANDOFF_DIR)/late_clock.txt; test $$status -eq 1
	@$(call expect_line,$(HANDOFF_DIR)/late_clock.txt,'^FAIL budget: din.0. setup 50.0 ps. +480.0 ps from the clock pin',late clock)
	@! grep -q '^FAIL budget: dout' $(HANDOFF_DIR)/late_clock.txt || { echo "late clock: dout not moved by the arrival"; exit 1; }
	@python3 scripts/check_liberty.py --sdc $(LIBERTY_CASES)/port_delay.sdc --liberty $(LIBERTY_CASES)/bad_model.lib \
	    --rtl $(LIBERTY_CASES)/case_top.sv --top xeq_case --budgets > $(HANDOFF_DIR)/port_delay.txt; \
	status=$$?; cat $(HANDOFF_DIR)/port_delay.txt; test $$status -eq 1
	@$(call expect_line,$(HANDOFF_DIR)/port_delay.txt,'^FAIL budget: din.0. setup 50.0 ps is over its 22 ps budget',port delay)
	@echo "check-liberty-cases: the check fails on each bad model"

# The scan shift check's own bad case, a flop skipped in chain 5, must also break the description.
scan-chains-cases:
	@mkdir -p $(HANDOFF_DIR)
	@python3 scripts/netlist_edit.py --case tests/cases/scan_shift/skipped_flop.json --netlist $(FINAL_NETLIST) \
	    --output $(HANDOFF_DIR)/skipped_flop.v
	@$(SCAN_CHAINS) --netlist $(HANDOFF_DIR)/skipped_flop.v --output $(HANDOFF_DIR)/skipped_flop.scan_chains.txt \
	    > $(HANDOFF_DIR)/skipped_flop.txt; \
	status=$$?; cat $(HANDOFF_DIR)/skipped_flop.txt; test $$status -eq 1
	@$(call expect_line,$(HANDOFF_DIR)/skipped_flop.txt,'^FAIL scan chains: chain 5 after .* flops: net .* reaches',skipped flop)
	@test ! -e $(HANDOFF_DIR)/skipped_flop.scan_chains.txt || { echo "skipped flop: a description was written"; exit 1; }
	@echo "scan-chains-cases: the description fails on a broken chain"
