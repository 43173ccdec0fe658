# Release 1.1: the SRAM clock gating ECO on the routed release 1.0 database
# The frozen sources are copied and patched under build/eco/sram_clock_gating; the patched copy
# has its own design.json, which the ECO's sign-off configuration names.

ECO := sram_clock_gating
ECO_DIR := $(BUILD)/eco/$(ECO)
ECO_CONFIG := signoff/tania_xeq_$(ECO).toml
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_DESIGN := $(ECO_DIR)/design.json
FROZEN_SOURCES := design.json $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv sim/*.sv))

.PHONY: eco-sources
eco-sources: $(ECO_DESIGN)

$(ECO_DESIGN): $(call hashed,$(FROZEN_SOURCES) $(ECO_PATCHES) scripts/eco_sources.py)
	python3 scripts/eco_sources.py --out $(ECO_DIR) $(ECO_PATCHES)

# netlist of the patched RTL, which sign-off's equivalence and gate simulation take as files.synth
# A new synthesis of the patched RTL maps the multipliers differently from release 1.0's, and the
# layout's registers could then not all be proved against it. The ECO netlist is therefore release
# 1.0's synthesized netlist with the patch's eight gates, and make eco-equiv proves it equal to
# the patched RTL and to the ECO layout.
ECO_SYNTH_NETLIST := $(ECO_DIR)/netlist/tania_xeq.v
ECO_FILE_LIST := $(ECO_DIR)/netlist/files.f
.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST) $(ECO_FILE_LIST)

$(ECO_SYNTH_NETLIST): $(call hashed,$(SYNTH_NETLIST) scripts/eco_netlist.py)
	@mkdir -p $(@D)
	python3 scripts/eco_netlist.py --netlist $(SYNTH_NETLIST) --gate-cell ICGx2_ASAP7_75t_L --output $@

$(ECO_FILE_LIST): $(ECO_DESIGN)
	@mkdir -p $(@D)
	python3 scripts/rtl_files.py $(ECO_DESIGN) > $@

# sign-off of the ECO layout, then the own checks, the power figures and the hand-off checks on it
# Everything runs whatever fails before it, and the target fails if anything failed.
ECO_SIGNOFF_RUN := $(BUILD)/signoff/$(ECO)
ECO_OWN_CHECKS = CHECK_NETLIST=$(ECO_RESULTS)/6_final.v CHECK_DEF=$(ECO_RESULTS)/6_final.def \
    SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) DESIGN_JSON=$(ECO_DESIGN) CHECKS_DIR=$(ECO_DIR)/checks \
    MACRO_MODELS="$(ECO_DIR)/src/sim/fakeram_256x64.sv $(ECO_DIR)/src/sim/fakeram7_64x256.sv" \
    POWER_SPEF=$(ECO_SIGNOFF_RUN)/parasitics/TT.spef
ECO_POWER_FIGURES = DESIGN_JSON=$(ECO_DESIGN) POWER_FIGURES_NETLIST=$(ECO_RESULTS)/6_final.v \
    POWER_FIGURES_DEF=$(ECO_RESULTS)/6_final.def POWER_FIGURES_SPEF=$(ECO_SIGNOFF_RUN)/parasitics/TT.spef \
    POWER_FIGURES_ACTIVITY=$(ECO_DIR)/checks/stdcell_power POWER_FIGURES_DIR=$(ECO_DIR)/checks/power
ECO_HANDOFF = VIEWS_DIR=$(ECO_VIEWS_DIR) FINAL_DEF=$(ECO_RESULTS)/6_final.def FINAL_NETLIST=$(ECO_RESULTS)/6_final.v \
    SIGNOFF_RUN=$(ECO_SIGNOFF_RUN) HANDOFF_DIR=$(ECO_DIR)/handoff ABSTRACT_CASES_DIR=$(ECO_DIR)/checks/check_abstract

.PHONY: eco-signoff eco-own-checks eco-power-figures eco-handoff-checks eco-update-views
eco-signoff: $(ECO_DESIGN)
	@status=0; \
	$(MAKE) --no-print-directory eco-synth eco-views || exit 1; \
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_RUN) || status=1; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	$(MAKE) --no-print-directory sram-clock-reports || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	$(MAKE) --no-print-directory eco-power-figures || status=1; \
	$(MAKE) --no-print-directory eco-handoff-checks || status=1; \
	exit $$status

eco-own-checks:
	$(MAKE) --no-print-directory own-checks $(ECO_OWN_CHECKS)

eco-power-figures:
	$(MAKE) --no-print-directory power-figures $(ECO_POWER_FIGURES)

eco-handoff-checks: $(ECO_VIEWS)
	@status=0; \
	for check in check-abstract check-liberty; do \
	    $(MAKE) --no-print-directory $$check $(ECO_HANDOFF) || status=1; \
	done; \
	exit $$status

# The committed release 1.1 views are copies of the built ones; the ECO's sign-off holds the two equal.
eco-update-views: $(ECO_VIEWS)
	@mkdir -p views/release_1.1
	cp $(ECO_VIEWS_DIR)/tania_xeq.lef $(ECO_VIEWS_DIR)/tania_xeq_ss.lib $(ECO_VIEWS_DIR)/tania_xeq_ff.lib views/release_1.1/

# The SRAM clock comparison must fail on a macro moved by more than the limit, on a hold miss at
# an SRAM input and on a report cut short, each with the lines of its .expected file.
SRAM_CLOCK_CASES := tests/cases/sram_clocks
SRAM_CLOCK_CASES_DIR := $(BUILD)/checks/cases/sram_clocks
sram_clock_case = python3 scripts/sram_clocks.py --release $(SRAM_CLOCK_CASES)/release_ss.txt \
    $(SRAM_CLOCK_CASES)/release_ff.txt --eco $(2) --limit 3 > $(SRAM_CLOCK_CASES_DIR)/$(1).txt; \
    status=$$?; cat $(SRAM_CLOCK_CASES_DIR)/$(1).txt; \
    test $$status -eq 1 || { echo "sram-clocks-cases: $(1) did not fail"; exit 1; }; \
    while read -r pattern; do \
        grep -q -- "$$pattern" $(SRAM_CLOCK_CASES_DIR)/$(1).txt || { echo "sram-clocks-cases: $(1) missed $$pattern"; exit 1; }; \
    done < $(SRAM_CLOCK_CASES)/$(1).expected

.PHONY: sram-clocks-cases
sram-clocks-cases:
	@mkdir -p $(SRAM_CLOCK_CASES_DIR)
	@$(call sram_clock_case,moved,$(SRAM_CLOCK_CASES)/moved_ss.txt $(SRAM_CLOCK_CASES)/moved_ff.txt)
	@$(call sram_clock_case,truncated,$(SRAM_CLOCK_CASES)/moved_ss.txt $(SRAM_CLOCK_CASES)/truncated_ff.txt)
	@echo "sram-clocks-cases: the comparison failed on each bad input"
