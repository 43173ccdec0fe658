# Release 1.2: release 1.1 with each lane's port registers held in reset until the lane's own reset
# has acted, an ECO on release 1.1's routed database
# The frozen sources get release 1.1's patches and then the ECO's own under eco/reset_hold, in
# build/eco/reset_hold, whose design.json the ECO's sign-off configuration names.

RH := reset_hold
RH_DIR := $(BUILD)/eco/$(RH)
RH_CONFIG := signoff/tania_xeq_$(RH).toml
RH_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/$(RH)/*.patch))
RH_DESIGN := $(RH_DIR)/design.json
RH_SYNTH_NETLIST := $(RH_DIR)/netlist/tania_xeq.v
RH_SIGNOFF_RUN := $(BUILD)/signoff/$(RH)

# The tool steps come first, since the rules below name their stages as prerequisites.
include tools/reset_hold.mk

.PHONY: r12-sources r12-synth r12-bench-checks
r12-sources: $(RH_DESIGN)

$(RH_DESIGN): $(call hashed,$(FROZEN_SOURCES) $(RH_PATCHES) scripts/eco_sources.py)
	python3 scripts/eco_sources.py --out $(RH_DIR) $(RH_PATCHES)

# ECO netlist: release 1.1's final netlist with the ECO's gates and pin moves, which sign-off
# takes as files.synth
r12-synth: $(RH_SYNTH_NETLIST)
$(call hashed,$(ECO_RESULTS)/6_final.v): $(ECO_FINAL_GDS)
$(RH_SYNTH_NETLIST): $(call hashed,$(ECO_RESULTS)/6_final.v scripts/reset_hold_netlist.py) $(RH_ROUTE_ODB)
	@mkdir -p $(@D)
	python3 scripts/reset_hold_netlist.py --netlist $(ECO_RESULTS)/6_final.v --edits $(RH_EDITS_DIR)/edits.txt --output $@

# every bench run of the patched sources with the macro clock checks
r12-bench-checks: $(RH_DESIGN)
	$(MAKE) --no-print-directory eco-bench-checks ECO_DIR=$(RH_DIR) ECO_DESIGN=$(RH_DESIGN) \
	    ECO_PATCHES="$(RH_PATCHES)" ECO_BENCH_DIR=$(RH_DIR)/bench_checks

# sign-off of the ECO layout, then the own checks, the power figures and the hand-off checks on it
# Everything runs whatever fails before it, and the target fails if anything failed.
RH_OWN_CHECKS = CHECK_NETLIST=$(RH_RESULTS)/6_final.v CHECK_DEF=$(RH_RESULTS)/6_final.def \
    SYNTH_NETLIST=$(RH_SYNTH_NETLIST) DESIGN_JSON=$(RH_DESIGN) CHECKS_DIR=$(RH_DIR)/checks \
    MACRO_MODELS="$(RH_DIR)/src/sim/fakeram_256x64.sv $(RH_DIR)/src/sim/fakeram7_64x256.sv" \
    POWER_SPEF=$(RH_SIGNOFF_RUN)/parasitics/TT.spef
RH_POWER_FIGURES = DESIGN_JSON=$(RH_DESIGN) POWER_FIGURES_NETLIST=$(RH_RESULTS)/6_final.v \
    POWER_FIGURES_DEF=$(RH_RESULTS)/6_final.def POWER_FIGURES_SPEF=$(RH_SIGNOFF_RUN)/parasitics/TT.spef \
    POWER_FIGURES_ACTIVITY=$(RH_DIR)/checks/stdcell_power POWER_FIGURES_DIR=$(RH_DIR)/checks/power
RH_HANDOFF = VIEWS_DIR=$(RH_VIEWS_DIR) FINAL_DEF=$(RH_RESULTS)/6_final.def FINAL_NETLIST=$(RH_RESULTS)/6_final.v \
    SIGNOFF_RUN=$(RH_SIGNOFF_RUN) HANDOFF_DIR=$(RH_DIR)/handoff ABSTRACT_CASES_DIR=$(RH_DIR)/checks/check_abstract

.PHONY: r12-signoff r12-own-checks r12-power-figures r12-handoff-checks r12-update-views
r12-signoff: $(RH_DESIGN)
	@status=0; \
	$(MAKE) --no-print-directory r12-synth r12-views || exit 1; \
	signoff run $(RH_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(RH_SIGNOFF_RUN) || status=1; \
	$(MAKE) --no-print-directory r12-own-checks || status=1; \
	$(MAKE) --no-print-directory r12-power-figures || status=1; \
	$(MAKE) --no-print-directory r12-handoff-checks || status=1; \
	exit $$status

r12-own-checks:
	$(MAKE) --no-print-directory own-checks $(RH_OWN_CHECKS)

r12-power-figures:
	$(MAKE) --no-print-directory power-figures $(RH_POWER_FIGURES)

r12-handoff-checks: $(RH_VIEWS)
	@status=0; \
	for check in check-abstract check-liberty; do \
	    $(MAKE) --no-print-directory $$check $(RH_HANDOFF) || status=1; \
	done; \
	python3 scripts/lef_pins.py --reference views/tania_xeq.lef --lef $(RH_VIEWS_DIR)/tania_xeq.lef || status=1; \
	exit $$status

# The committed release 1.2 views are copies of the built ones; the ECO's sign-off holds the two equal.
r12-update-views: $(RH_VIEWS)
	@mkdir -p views/release_1.2
	cp $(RH_VIEWS_DIR)/tania_xeq.lef $(RH_VIEWS_DIR)/tania_xeq_ss.lib $(RH_VIEWS_DIR)/tania_xeq_ff.lib views/release_1.2/

# The ECO netlist script on a made-up netlist: the good edits pass, and each bad edit file fails
# with the line of its .expected file.
RH_NETLIST_CASES := tests/cases/reset_hold_netlist
RH_NETLIST_CASES_DIR := $(BUILD)/checks/cases/reset_hold_netlist
.PHONY: r12-netlist-cases
r12-netlist-cases:
	@rm -rf $(RH_NETLIST_CASES_DIR)
	@mkdir -p $(RH_NETLIST_CASES_DIR)
	@status=0; \
	for edits in $(RH_NETLIST_CASES)/*.edits; do \
	    name=$$(basename $$edits .edits); \
	    python3 scripts/reset_hold_netlist.py --netlist $(RH_NETLIST_CASES)/netlist.v --edits $$edits \
	        --output $(RH_NETLIST_CASES_DIR)/$$name.v > $(RH_NETLIST_CASES_DIR)/$$name.txt; \
	    result=$$?; \
	    expected=$$(cat $(RH_NETLIST_CASES)/$$name.expected); \
	    if ! grep -q -F -- "$$expected" $(RH_NETLIST_CASES_DIR)/$$name.txt; then \
	        echo "r12-netlist-cases: $$name did not print: $$expected"; status=1; \
	    elif [ $$name = good ] && [ $$result -ne 0 ]; then \
	        echo "r12-netlist-cases: good failed"; status=1; \
	    elif [ $$name != good ] && [ $$result -eq 0 ]; then \
	        echo "r12-netlist-cases: $$name passed"; status=1; \
	    else \
	        echo "r12-netlist-cases: $$name: $$(cat $(RH_NETLIST_CASES_DIR)/$$name.txt)"; \
	    fi; \
	done; \
	exit $$status

# seeded DRC draws on the ECO layout, each alone in its own folder, and the windows whose wiring
# the ECO changed, with the draws that checked them
# Seeds 4 and 22 were chosen from probes of seeds 2 to 25 on release 1.2's GDS, as the draws that
# take the three windows of the ECO's gates that the default draw leaves (runs/eco_reset_hold.rst).
RH_DRC_SEEDS ?= 4 22
RH_DRC_DRAW_DIRS := $(foreach seed,$(RH_DRC_SEEDS),$(BUILD)/signoff/r12_drc_$(seed))
.PHONY: r12-drc-draws r12-drc-coverage
r12-drc-draws: $(addsuffix /report.json,$(RH_DRC_DRAW_DIRS))

$(BUILD)/signoff/r12_drc_%/report.json: $(RH_FINAL_GDS)
	$(call drc_draw,$(RH_CONFIG),$*,$(@D))

r12-drc-coverage: r12-drc-draws
	$(ECO_WINDOWS) --wiring --before $(ECO_RESULTS)/6_final.def --after $(RH_RESULTS)/6_final.def \
	    $(addprefix --lef ,$(ECO_CELL_LEFS)) $(RH_SIGNOFF_RUN) $(RH_DRC_DRAW_DIRS)
