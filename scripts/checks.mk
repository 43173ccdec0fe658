# Own checks of the netlists and the layout: scan shift, reset from X, clock gating, SLVT share and
# standard-cell power of the idle and partial runs

BUILD ?= build
LANES ?= 2
DESIGN_JSON ?= design.json
FLOW_HOME ?= /opt/orfs/flow
FLOW_RESULTS ?= $(BUILD)/flow/results/asap7/tania_xeq/lanes$(LANES)
SYNTH_NETLIST ?= $(BUILD)/synth/lanes$(LANES)/tania_xeq.v
CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS := 4

# The routed netlist and DEF once they exist, else the placed ones.
CHECK_STAGE ?= $(if $(wildcard $(FLOW_RESULTS)/6_final.v),6_final,3_place)
CHECK_NETLIST ?= $(FLOW_RESULTS)/$(CHECK_STAGE).v
CHECK_DEF ?= $(FLOW_RESULTS)/$(CHECK_STAGE).def

# kit views
ASAP7 := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(ASAP7)/lib/NLDM
kit_liberty = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT,$(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib.gz))) \
    $(foreach vt,LVT SLVT,$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
MACRO_LIBERTY := $(KIT_LIB)/fakeram_256x64.lib $(KIT_LIB)/fakeram7_64x256.lib
SLOW_LIBERTY := $(call kit_liberty,SS)
TYPICAL_LIBERTY := $(call kit_liberty,TT)
KIT_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7)/lef/fakeram_256x64.lef $(ASAP7)/lef/fakeram7_64x256.lef
MACRO_MODELS := sim/fakeram_256x64.sv sim/fakeram7_64x256.sv

# Power takes the parasitics that sign-off extracted, when given, else estimates them from placement.
POWER_SPEF ?=
POWER_SDC ?= constraints/tania_xeq.func.sdc
POWER_PERIOD_NS ?=

TWO_STATE_SIM := $(abspath tools/two_state_sim.sh)
SCAN_SHIFT = python3 scripts/scan_shift.py --liberty $(SLOW_LIBERTY) $(MACRO_LIBERTY) --threads $(CHECK_THREADS) \
    --compiler $(TWO_STATE_SIM)
RESET_X = python3 scripts/reset_x.py --design $(DESIGN_JSON) --liberty $(SLOW_LIBERTY) \
    --macro-models $(MACRO_MODELS) --simulator tools/four_state_sim.sh
CLOCK_GATING = python3 scripts/clock_gating.py
SLVT_SHARE = python3 scripts/slvt_share.py
STDCELL_POWER = python3 scripts/stdcell_power.py --design $(DESIGN_JSON) --sdc $(POWER_SDC) --rc flow/set_rc.tcl \
    --platform $(ASAP7) --lef $(KIT_LEFS) --liberty $(TYPICAL_LIBERTY) $(MACRO_LIBERTY) \
    --sim-liberty $(TYPICAL_LIBERTY) --macro-models $(MACRO_MODELS) --threads $(CHECK_THREADS) \
    --compiler $(TWO_STATE_SIM) \
    $(if $(POWER_SPEF),--spef $(POWER_SPEF)) $(if $(POWER_PERIOD_NS),--period-ns $(POWER_PERIOD_NS))

.PHONY: own-checks own-checks-cases check-scan-shift check-reset-x check-clock-gating check-slvt-share \
    check-stdcell-power

# Every check runs, and the target fails at the end if any of them failed.
own-checks:
	@status=0; \
	for check in check-scan-shift check-reset-x check-clock-gating check-slvt-share check-stdcell-power; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status

check-scan-shift:
	$(SCAN_SHIFT) --netlist $(CHECK_NETLIST) --build $(CHECKS_DIR)/scan_shift

check-reset-x:
	$(RESET_X) --netlist $(SYNTH_NETLIST) --build $(CHECKS_DIR)/reset_x

check-clock-gating:
	$(CLOCK_GATING) --netlist $(CHECK_NETLIST)

check-slvt-share:
	$(SLVT_SHARE) --def $(CHECK_DEF)

check-stdcell-power:
	$(STDCELL_POWER) --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --build $(CHECKS_DIR)/stdcell_power

# bad cases
# Each check must fail on its own bad input, with the failure that the input provokes; a check
# that merely cannot run does not count.
CASES := tests/cases
CASES_DIR := $(CHECKS_DIR)/cases
expect_failure = status=$$?; cat $(1); test $$status -ne 0 && grep -q $(2) $(1) \
    || { echo "own-checks-cases: $(3) did not fail as expected"; exit 1; }

own-checks-cases:
	@mkdir -p $(CASES_DIR)
	@python3 scripts/netlist_edit.py --case $(CASES)/scan_shift/skipped_flop.json --netlist $(CHECK_NETLIST) \
	    --output $(CASES_DIR)/skipped_flop.v
	@$(SCAN_SHIFT) --netlist $(CASES_DIR)/skipped_flop.v --build $(CASES_DIR)/scan_shift \
	    > $(CASES_DIR)/scan_shift.txt; $(call expect_failure,$(CASES_DIR)/scan_shift.txt,'^FAIL scan shift: .* of .* flops shifted',scan shift)
	@$(RESET_X) --patch $(CASES)/reset_x/valid_reset_removed.patch --build $(CASES_DIR)/reset_x \
	    > $(CASES_DIR)/reset_x.txt; $(call expect_failure,$(CASES_DIR)/reset_x.txt,'^rtl: m0_axis_tvalid unknown',reset X)
	@$(CLOCK_GATING) --netlist $(CASES)/clock_gating/mostly_ungated.v \
	    > $(CASES_DIR)/clock_gating.txt; $(call expect_failure,$(CASES_DIR)/clock_gating.txt,'^FAIL clock gating: .*flops behind a clock gate',clock gating)
	@$(SLVT_SHARE) --def $(CASES)/slvt_share/too_many_slvt.def \
	    > $(CASES_DIR)/slvt_share.txt; $(call expect_failure,$(CASES_DIR)/slvt_share.txt,'^FAIL SLVT share: .*% SLVT of',SLVT share)
	@$(STDCELL_POWER) $$(cat $(CASES)/stdcell_power/busy_idle.args) --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) \
	    --build $(CASES_DIR)/stdcell_power > $(CASES_DIR)/stdcell_power.txt; \
	    $(call expect_failure,$(CASES_DIR)/stdcell_power.txt,'^FAIL standard-cell power: .* idle [0-9.]*%',standard-cell power)
	@echo "own-checks-cases: every check failed on its bad input"
