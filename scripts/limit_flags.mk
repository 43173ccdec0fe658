# Release 2.2: limit flags in the result beat, by metal-only ECO on release 2.1
# The frozen sources get release 2.1's patches and then the ECO's own under eco/limit_flags, in
# build/eco/limit_flags, whose design.json the ECO's sign-off configuration names.

LF := limit_flags
LF_DIR := $(BUILD)/eco/$(LF)
LF_CONFIG := signoff/tania_xeq_1250mhz_$(LF).toml
LF_PATCHES := $(ECO_PATCHES) $(sort $(wildcard grades/$(LP)/*.patch)) $(sort $(wildcard eco/$(LF)/*.patch))
LF_DESIGN := $(LF_DIR)/design.json
LF_SYNTH_NETLIST := $(LF_DIR)/netlist/tania_xeq.v
LF_SIGNOFF_RUN := $(BUILD)/signoff/$(LF)

# The tool steps come first, since the rules below name their stages as prerequisites.
include tools/limit_flags.mk

.PHONY: lf-sources
lf-sources: $(LF_DESIGN)

$(LF_DESIGN): $(call hashed,$(FROZEN_SOURCES) $(LF_PATCHES) scripts/eco_sources.py)
	python3 scripts/eco_sources.py --out $(LF_DIR) $(LF_PATCHES)


# ECO netlist: release 2.1's final netlist with the ECO's pin edits, which sign-off takes as
# files.synth
.PHONY: lf-synth
lf-synth: $(LF_SYNTH_NETLIST)
$(LF_SYNTH_NETLIST): $(call hashed,$(LP_RESULTS)/6_final.v scripts/lf_netlist.py) $(LF_ROUTE_ODB)
	@mkdir -p $(@D)
	python3 scripts/lf_netlist.py --netlist $(LP_RESULTS)/6_final.v --edits $(LF_ECO_DIR)/edits.txt --output $@

# The committed release 2.2 views are copies of the built ones; the ECO's sign-off holds the two equal.
.PHONY: lf-update-views
lf-update-views: $(LF_VIEWS)
	@mkdir -p views/release_2.2
	cp $(LF_VIEWS_DIR)/tania_xeq.lef $(LF_VIEWS_DIR)/tania_xeq_ss.lib $(LF_VIEWS_DIR)/tania_xeq_ff.lib views/release_2.2/

# sign-off of release 2.2, then its proofs, spares, flag path timing, own checks, power figures
# and hand-off checks
# Everything runs whatever fails before it, and the target fails if anything failed.
LF_OWN_CHECKS = CHECK_NETLIST=$(LF_RESULTS)/6_final.v CHECK_DEF=$(LF_RESULTS)/6_final.def \
    SYNTH_NETLIST=$(LF_SYNTH_NETLIST) DESIGN_JSON=$(LF_DESIGN) CHECKS_DIR=$(LF_DIR)/checks \
    MACRO_MODELS="$(LF_DIR)/src/sim/fakeram_256x64.sv $(LF_DIR)/src/sim/fakeram7_64x256.sv" \
    POWER_SPEF=$(LF_SIGNOFF_RUN)/parasitics/TT.spef POWER_SDC=$(GRADE_SDC) POWER_PERIOD_NS=0.8
LF_POWER_FIGURES = DESIGN_JSON=$(LF_DESIGN) POWER_FIGURES_NETLIST=$(LF_RESULTS)/6_final.v \
    POWER_FIGURES_DEF=$(LF_RESULTS)/6_final.def POWER_FIGURES_SPEF=$(LF_SIGNOFF_RUN)/parasitics/TT.spef \
    POWER_FIGURES_SDC=$(GRADE_SDC) POWER_FIGURES_LIMITS=signoff/tania_xeq_$(GRADE_CLOCK).limits.toml \
    POWER_FIGURES_ACTIVITY=$(LF_DIR)/checks/stdcell_power POWER_FIGURES_DIR=$(LF_DIR)/checks/power
LF_HANDOFF = VIEWS_DIR=$(LF_VIEWS_DIR) FINAL_DEF=$(LF_RESULTS)/6_final.def FINAL_NETLIST=$(LF_RESULTS)/6_final.v \
    SIGNOFF_RUN=$(LF_SIGNOFF_RUN) HANDOFF_DIR=$(LF_DIR)/handoff ABSTRACT_CASES_DIR=$(LF_DIR)/checks/check_abstract \
    FUNC_SDC=$(GRADE_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) LIBERTY_BUDGET_FLAGS=--from-arrival
LF_CHECKS ?= lf-equiv lf-taps lf-spare-cells lf-timing lf-own-checks lf-power-figures lf-handoff-checks

.PHONY: lf-signoff lf-own-checks lf-power-figures lf-handoff-checks lf-spare-cells
lf-signoff: $(LF_DESIGN)
	@status=0; \
	$(LP_MAKE) grade-final || exit 1; \
	$(MAKE) --no-print-directory lf-synth lf-views || exit 1; \
	signoff run $(LF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(LF_SIGNOFF_RUN) || status=1; \
	for check in $(LF_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

lf-own-checks:
	$(MAKE) --no-print-directory own-checks $(LF_OWN_CHECKS)

lf-power-figures:
	$(MAKE) --no-print-directory power-figures $(LF_POWER_FIGURES)

# the abstract and Liberty checks, and the abstract's pins against release 2.1's committed one
lf-handoff-checks:
	@status=0; \
	for check in check-abstract check-liberty; do \
	    $(MAKE) --no-print-directory $$check $(LF_HANDOFF) || status=1; \
	done; \
	python3 scripts/lef_pins.py --reference views/release_2.1/tania_xeq.lef --lef $(LF_VIEWS_DIR)/tania_xeq.lef || status=1; \
	exit $$status

# spares of the ECO layout: the wired ones drive loads, every other one keeps its ties
lf-spare-cells:
	$(MAKE) --no-print-directory spare-cells-check SPARE_DEF=$(LF_RESULTS)/6_final.def SPARE_NETLIST=$(LF_RESULTS)/6_final.v \
	    SPARE_CELLS="$(SPARE_CELLS) --used $(LF_ECO_DIR)/gates.txt"

# every bench run of release 2.2's sources with the macro clock checks
.PHONY: lf-bench-checks
lf-bench-checks: $(LF_DESIGN)
	$(MAKE) --no-print-directory eco-bench-checks ECO_DIR=$(LF_DIR) ECO_DESIGN=$(LF_DESIGN) \
	    ECO_PATCHES="$(LF_PATCHES)" ECO_BENCH_DIR=$(LF_DIR)/bench_checks

