# Tania-XEQ build

LANES ?= 2
THREADS ?= 8
DESIGN_JSON ?= design.json
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := build
SYNTH_DIR := $(BUILD)/synth/lanes$(LANES)
SYNTH_NETLIST := $(SYNTH_DIR)/tania_xeq.v
FLOW_RESULTS := $(BUILD)/flow/results/asap7/tania_xeq/lanes$(LANES)
FLOORPLAN_DEF := $(FLOW_RESULTS)/2_floorplan.def
PLACE_DEF := $(FLOW_RESULTS)/3_place.def
CTS_DEF := $(FLOW_RESULTS)/4_cts.def
GRT_DEF := $(FLOW_RESULTS)/5_1_grt.def
ROUTE_DEF := $(FLOW_RESULTS)/5_route.def
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds
VIEWS_DIR := $(BUILD)/views
VIEWS := $(VIEWS_DIR)/views.done
FLOW_SDC ?= constraints/tania_xeq.func.sdc
SHIFT_SDC ?= constraints/tania_xeq.shift.sdc
FLOW_CONFIG ?= flow/config.mk

RTL_FILES := $(shell python3 scripts/rtl_files.py $(DESIGN_JSON) 2>/dev/null | grep -v '^-')

# content hashes
# Each input stands for itself by a hash file, which is rewritten only when the content changes,
# so a stage runs again when what it reads is different, whatever the file dates say.
HASH_DIR := $(BUILD)/hash
hashed = $(addprefix $(HASH_DIR),$(addsuffix .sha256,$(abspath $(1))))

$(HASH_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum < /$* > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HASH_DIR)/settings-%.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(SETTINGS_$*)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# stage inputs
# A variant's own hook scripts, which the grade's make names over its own folder, count with its
# stages' inputs.
FLOORPLAN_HOOKS ?=
PLACE_HOOKS ?=
CTS_HOOKS ?=
GRT_HOOKS ?=
SETTINGS_synth = LANES=$(LANES) THREADS=$(THREADS)
SYNTH_INPUTS := $(call hashed,$(DESIGN_JSON) $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl) \
    $(HASH_DIR)/settings-synth.txt

SETTINGS_flow = LANES=$(LANES) FLOW_HOME=$(FLOW_HOME) CTS_TREE_LIMITS=$(CTS_TREE_LIMITS)
FLOW_SETTINGS := $(call hashed,$(sort flow/config.mk $(FLOW_CONFIG)) flow/set_rc.tcl flow/export.tcl $(FLOW_SDC)) \
    $(HASH_DIR)/settings-flow.txt

FLOORPLAN_INPUTS := $(call hashed,$(SYNTH_NETLIST) flow/pre_floorplan.tcl flow/pins.tcl flow/post_floorplan.tcl \
    flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_stacks.tcl $(FLOORPLAN_HOOKS)) $(FLOW_SETTINGS)
$(call hashed,$(SYNTH_NETLIST)): $(SYNTH_NETLIST)

PLACE_INPUTS := $(call hashed,$(FLOORPLAN_DEF) flow/scan_stitch.tcl $(PLACE_HOOKS)) $(FLOW_SETTINGS)
$(call hashed,$(FLOORPLAN_DEF)): $(FLOORPLAN_DEF)

CTS_INPUTS := $(call hashed,$(PLACE_DEF) flow/pre_cts.tcl flow/post_cts.tcl flow/clock_report.tcl $(CTS_HOOKS)) $(FLOW_SETTINGS)
$(call hashed,$(PLACE_DEF)): $(PLACE_DEF)

GRT_INPUTS := $(call hashed,$(CTS_DEF) $(GRT_HOOKS)) $(FLOW_SETTINGS)
$(call hashed,$(CTS_DEF)): $(CTS_DEF)

ROUTE_INPUTS := $(call hashed,$(GRT_DEF)) $(FLOW_SETTINGS)
$(call hashed,$(GRT_DEF)): $(GRT_DEF)

FINAL_INPUTS := $(call hashed,$(ROUTE_DEF)) $(FLOW_SETTINGS)
$(call hashed,$(ROUTE_DEF)): $(ROUTE_DEF)

VIEWS_INPUTS := $(call hashed,$(FINAL_GDS) flow/views.tcl $(FLOW_SDC) $(SHIFT_SDC) \
    scripts/abstract_lef.py scripts/scan_chains.py scripts/scan_shift.py scripts/netlist.py)
$(call hashed,$(FINAL_GDS)): $(FINAL_GDS)

# stages
.PHONY: synth floorplan place cts grt route final views check-layout check-layout-cases early
synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DEF)
place: $(PLACE_DEF)
cts: $(CTS_DEF)
grt: $(GRT_DEF)
route: $(ROUTE_DEF)
final: $(FINAL_GDS)
views: $(VIEWS)

$(SYNTH_DIR)/files.f: $(call hashed,$(DESIGN_JSON))
	@mkdir -p $(@D)
	python3 scripts/rtl_files.py $(DESIGN_JSON) > $@

# floorplan and scan targets of the placed design
check-layout: $(FLOORPLAN_DEF) $(PLACE_DEF)
	python3 scripts/check_layout.py --floorplan $(FLOORPLAN_DEF) --placed $(PLACE_DEF) --config flow/config.mk \
	    --lanes $(LANES)

early: $(PLACE_DEF)
	signoff run signoff/tania_xeq.toml --early $(PLACE_DEF)

# sign-off of the two releases that the chip takes: release 1.2, the reset hold ECO on release
# 1.1's database (which the build makes from release 1.0's), and release 2.3 from its own
# synthesis, each followed by the project's own, power and hand-off checks
# Both run whatever the verdicts, and the target fails if anything fails. The release run is
# make signoff SIGNOFF_FLAGS=--release, which allows nothing open.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) r12-signoff || status=1; \
	$(MAKE) r23-signoff || status=1; \
	exit $$status

include tools/tools.mk

# The layout check must fail on a layout and settings that break each target.
CHECK_CASES := tests/cases/check_layout
check-layout-cases:
	@python3 scripts/check_layout.py --floorplan $(CHECK_CASES)/bad_layout.def --placed $(CHECK_CASES)/bad_layout.def \
	    --config $(CHECK_CASES)/bad_config.mk > $(BUILD)/check_layout_cases.txt; \
	status=$$?; cat $(BUILD)/check_layout_cases.txt; test $$status -eq 1
	@for name in utilization outline_core macro_count "macro u_lane0" "macro u_lane1" pins routing_layers outline_die outline_settings \
	    m7_reservation scan_flops scan_chains scan_enable; do \
	    grep -q "^FAIL $$name" $(BUILD)/check_layout_cases.txt || { echo "missed: $$name"; exit 1; }; \
	done
	@echo "the bad case fails every target it breaks"

include scripts/project.mk
include scripts/checks.mk

# hand-off views: the abstract, the Liberty models and the scan chains, with their checks
FINAL_DEF := $(FLOW_RESULTS)/6_final.def
FINAL_NETLIST := $(FLOW_RESULTS)/6_final.v
SIGNOFF_RUN := $(BUILD)/signoff/full
include scripts/abstract.mk
include scripts/handoff.mk

# seeded DRC draws and the share of the die they checked
include scripts/drc.mk

# the three power figures, from the standard-cell power check's activity
POWER_FIGURES_SPEF := $(BUILD)/signoff/full/parasitics/TT.spef
include scripts/power.mk

# The checks of the hand-off views, each with its bad cases, all run whatever fails.
.PHONY: handoff-checks update-views
handoff-checks: $(VIEWS)
	@status=0; \
	for check in check-abstract check-abstract-cases check-liberty check-liberty-cases scan-chains-cases; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# The committed views are copies of the built ones; sign-off holds the two equal ([[rebuilt]]).
update-views: $(VIEWS)
	cp $(VIEWS_DIR)/tania_xeq.lef $(VIEWS_DIR)/tania_xeq_ss.lib $(VIEWS_DIR)/tania_xeq_ff.lib views/

# release 1.1: the SRAM clock gating ECO
include scripts/eco.mk
include scripts/eco_tests.mk
include tools/eco.mk

# release 1.2: the reset hold ECO on release 1.1
include scripts/reset_hold.mk

# release 2.0: the 1.25 GHz grade
include scripts/grade.mk

# release 2.1: the grade's low-power variant
include scripts/low_power.mk

# release 2.3: release 2.2's function with the reset repair, built anew on release 2.1's flow
include scripts/release_2_3.mk


# the variant's operand delay proof, spare cells, power by unit and kind, and hold cells by cause
include scripts/operand_delay.mk
include scripts/spare_cells.mk
include scripts/power_breakdown.mk
include scripts/hold_causes.mk
