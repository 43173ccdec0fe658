# Release 2.0: the 1.25 GHz grade
# The frozen sources are copied under build/grade/1250mhz and patched there with release 1.1's
# patches and then the grade's own. The grade's stages are release 1.x's targets, run by a make of
# their own over the grade's build folder, sources, constraints and flow settings.

# A variant of the grade (release 2.1) runs these targets with GRADE, GRADE_RELEASE and
# GRADE_DRC_NAME of its own on make's command line; the clock, constraints and limits stay the grade's.
GRADE := 1250mhz
GRADE_CLOCK := 1250mhz
GRADE_RELEASE := 2.0
GRADE_DRC_NAME := grade_drc
GRADE_DIR := build/grade/$(GRADE)
GRADE_PATCHES := $(ECO_PATCHES) $(sort $(wildcard grades/$(GRADE)/*.patch))
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_CONFIG := signoff/tania_xeq_$(GRADE).toml
GRADE_SDC := constraints/tania_xeq_$(GRADE_CLOCK).func.sdc
GRADE_SHIFT_SDC := constraints/tania_xeq_$(GRADE_CLOCK).shift.sdc
GRADE_FLOW_CONFIG := flow/grade_$(GRADE).mk
GRADE_RESULTS := $(GRADE_DIR)/flow/results/asap7/tania_xeq/lanes$(LANES)
# A variant names its own hook scripts in GRADE_*_HOOKS, and only the make over its own folder counts
# them with its stages' inputs: release 1.0's stages, which the variant's checks read, keep their own.
GRADE_FLOORPLAN_HOOKS ?=
GRADE_PLACE_HOOKS ?=
GRADE_CTS_HOOKS ?=
GRADE_GRT_HOOKS ?=
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_DIR) DESIGN_JSON=$(GRADE_DESIGN) FLOW_SDC=$(GRADE_SDC) \
    SHIFT_SDC=$(GRADE_SHIFT_SDC) FLOW_CONFIG=$(GRADE_FLOW_CONFIG) POWER_SDC=$(GRADE_SDC) \
    FLOORPLAN_HOOKS="$(GRADE_FLOORPLAN_HOOKS)" PLACE_HOOKS="$(GRADE_PLACE_HOOKS)" CTS_HOOKS="$(GRADE_CTS_HOOKS)" \
    GRT_HOOKS="$(GRADE_GRT_HOOKS)"

.PHONY: grade-sources
grade-sources: $(GRADE_DESIGN)

# grade-bench-checks reuses release 1.1's bench target with this folder, whose own rule then builds it
ifneq ($(ECO_DESIGN),$(GRADE_DESIGN))
$(GRADE_DESIGN): $(call hashed,$(FROZEN_SOURCES) $(GRADE_PATCHES) scripts/eco_sources.py)
	python3 scripts/eco_sources.py --out $(GRADE_DIR) $(GRADE_PATCHES)
endif

# the grade's stages, each saved in the grade's own folder
GRADE_STAGES := synth floorplan place cts grt route final views equiv
.PHONY: $(addprefix grade-,$(GRADE_STAGES)) grade-picture
$(addprefix grade-,$(GRADE_STAGES)): grade-%: $(GRADE_DESIGN)
	$(GRADE_MAKE) $*

grade-picture: $(GRADE_DESIGN)
	$(GRADE_MAKE) picture-final PICTURE_FINAL_PNG=doc/pictures/release_$(GRADE_RELEASE).png

# layout check: release 1.0's outline, pins and pin order, and a starting utilization of at most 58%
GRADE_REFERENCE_DEF := $(FLOW_RESULTS)/6_final.def
GRADE_LAYOUT_CHECK = python3 scripts/check_layout.py --config flow/config.mk --config $(GRADE_FLOW_CONFIG) \
    --max-utilization 58
.PHONY: grade-check-layout grade-check-layout-cases
grade-check-layout: $(FINAL_GDS)
	$(GRADE_LAYOUT_CHECK) --floorplan $(GRADE_RESULTS)/2_floorplan.def --placed $(GRADE_RESULTS)/3_place.def \
	    --reference $(GRADE_REFERENCE_DEF)

# The bad case moves a pin, puts another on M6, grows the die and fills the core past 58%.
GRADE_LAYOUT_CASES := tests/cases/check_layout_grade
grade-check-layout-cases:
	@mkdir -p $(BUILD)/checks
	@$(GRADE_LAYOUT_CHECK) --floorplan $(GRADE_LAYOUT_CASES)/bad_layout.def --placed $(GRADE_LAYOUT_CASES)/bad_layout.def \
	    --reference $(GRADE_LAYOUT_CASES)/reference.def > $(BUILD)/checks/grade_layout_cases.txt; \
	status=$$?; cat $(BUILD)/checks/grade_layout_cases.txt; test $$status -eq 1
	@for name in utilization reference_outline reference_pins; do \
	    grep -q "^FAIL $$name" $(BUILD)/checks/grade_layout_cases.txt || { echo "missed: $$name"; exit 1; }; \
	done
	@echo "the grade's bad case fails the utilization, outline and pin checks"

# every bench run of the grade's sources with the macro clock checks
.PHONY: grade-bench-checks
grade-bench-checks: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory eco-bench-checks ECO_DIR=$(GRADE_DIR) ECO_DESIGN=$(GRADE_DESIGN) \
	    ECO_PATCHES="$(GRADE_PATCHES)" ECO_BENCH_DIR=$(GRADE_DIR)/bench_checks

# sign-off of the grade's layout, then the own checks, the power figures and the hand-off checks
# Everything runs whatever fails before it, and the target fails if anything failed.
GRADE_SIGNOFF_RUN := build/signoff/grade_$(GRADE)
GRADE_VIEWS_DIR := $(GRADE_DIR)/views
GRADE_OWN_CHECKS = CHECK_NETLIST=$(GRADE_RESULTS)/6_final.v CHECK_DEF=$(GRADE_RESULTS)/6_final.def \
    SYNTH_NETLIST=$(GRADE_DIR)/synth/lanes$(LANES)/tania_xeq.v DESIGN_JSON=$(GRADE_DESIGN) CHECKS_DIR=$(GRADE_DIR)/checks \
    MACRO_MODELS="$(GRADE_DIR)/src/sim/fakeram_256x64.sv $(GRADE_DIR)/src/sim/fakeram7_64x256.sv" \
    POWER_SPEF=$(GRADE_SIGNOFF_RUN)/parasitics/TT.spef POWER_SDC=$(GRADE_SDC) POWER_PERIOD_NS=0.8
GRADE_POWER_FIGURES = DESIGN_JSON=$(GRADE_DESIGN) POWER_FIGURES_NETLIST=$(GRADE_RESULTS)/6_final.v \
    POWER_FIGURES_DEF=$(GRADE_RESULTS)/6_final.def POWER_FIGURES_SPEF=$(GRADE_SIGNOFF_RUN)/parasitics/TT.spef \
    POWER_FIGURES_SDC=$(GRADE_SDC) POWER_FIGURES_LIMITS=signoff/tania_xeq_$(GRADE_CLOCK).limits.toml \
    POWER_FIGURES_ACTIVITY=$(GRADE_DIR)/checks/stdcell_power POWER_FIGURES_DIR=$(GRADE_DIR)/checks/power
GRADE_HANDOFF = VIEWS_DIR=$(GRADE_VIEWS_DIR) FINAL_DEF=$(GRADE_RESULTS)/6_final.def FINAL_NETLIST=$(GRADE_RESULTS)/6_final.v \
    SIGNOFF_RUN=$(GRADE_SIGNOFF_RUN) HANDOFF_DIR=$(GRADE_DIR)/handoff ABSTRACT_CASES_DIR=$(GRADE_DIR)/checks/check_abstract \
    FUNC_SDC=$(GRADE_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) LIBERTY_BUDGET_FLAGS=--from-arrival

.PHONY: grade-signoff grade-own-checks grade-power-figures grade-handoff-checks grade-update-views grade-spare-cells
GRADE_CHECKS ?= grade-check-layout grade-sram-clocks grade-own-checks grade-power-figures grade-handoff-checks
grade-signoff: $(GRADE_DESIGN) $(FINAL_GDS)
	@status=0; \
	$(MAKE) --no-print-directory grade-final grade-views || exit 1; \
	signoff run $(GRADE_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF_RUN) || status=1; \
	for check in $(GRADE_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# spare cells of the final layout, for a grade that carries them
grade-spare-cells:
	$(MAKE) --no-print-directory spare-cells-check SPARE_DEF=$(GRADE_RESULTS)/6_final.def SPARE_NETLIST=$(GRADE_RESULTS)/6_final.v

grade-own-checks:
	$(MAKE) --no-print-directory own-checks $(GRADE_OWN_CHECKS)

grade-power-figures:
	$(MAKE) --no-print-directory power-figures $(GRADE_POWER_FIGURES)

# the abstract and Liberty checks, and the abstract's pins against release 1.0's committed one
grade-handoff-checks:
	@status=0; \
	for check in check-abstract check-liberty; do \
	    $(MAKE) --no-print-directory $$check $(GRADE_HANDOFF) || status=1; \
	done; \
	python3 scripts/lef_pins.py --reference views/tania_xeq.lef --lef $(GRADE_VIEWS_DIR)/tania_xeq.lef || status=1; \
	exit $$status

# The committed views are copies of the built ones; the grade's sign-off holds the two equal.
grade-update-views:
	@mkdir -p views/release_$(GRADE_RELEASE)
	cp $(GRADE_VIEWS_DIR)/tania_xeq.lef $(GRADE_VIEWS_DIR)/tania_xeq_ss.lib $(GRADE_VIEWS_DIR)/tania_xeq_ff.lib \
	    views/release_$(GRADE_RELEASE)/

# release 2.0's views rebuilt from its sources and compared with the committed ones, for the release
# run, which signs off release 2.1 in its place
.PHONY: grade-views-check
grade-views-check: $(GRADE_DESIGN)
	$(MAKE) --no-print-directory grade-views
	python3 scripts/views_equal.py --built $(GRADE_VIEWS_DIR) --committed views/release_$(GRADE_RELEASE)

include tools/grade.mk

# bad cases of the grade's SRAM clock summary and abstract pin comparison
# Release 1.0's reports, whose SRAMs hang on buffers, must fail the first; release 1.0's abstract
# with one pin moved by a micron must fail the second.
.PHONY: grade-cases
grade-cases:
	@mkdir -p $(BUILD)/checks/cases/grade
	@python3 scripts/grade_sram_clocks.py --reports $(SRAM_CLOCK_CASES)/release_ss.txt $(SRAM_CLOCK_CASES)/release_ff.txt \
	    > $(BUILD)/checks/cases/grade/sram_clocks.txt; \
	status=$$?; tail -1 $(BUILD)/checks/cases/grade/sram_clocks.txt; test $$status -eq 1 \
	    && grep -q "^FAIL SRAM clocks: SS .* is clocked by BUFx8" $(BUILD)/checks/cases/grade/sram_clocks.txt \
	    || { echo "grade-cases: the SRAM clock summary passed buffered SRAMs"; exit 1; }
	@sed 's/RECT 108.864 145.176 108.888 145.260/RECT 109.864 145.176 109.888 145.260/' views/tania_xeq.lef \
	    > $(BUILD)/checks/cases/grade/moved_pin.lef
	@python3 scripts/lef_pins.py --reference views/tania_xeq.lef --lef $(BUILD)/checks/cases/grade/moved_pin.lef \
	    > $(BUILD)/checks/cases/grade/lef_pins.txt; \
	status=$$?; cat $(BUILD)/checks/cases/grade/lef_pins.txt; test $$status -eq 1 \
	    && grep -q "^FAIL lef pins: 1 differences .*clk " $(BUILD)/checks/cases/grade/lef_pins.txt \
	    || { echo "grade-cases: the pin comparison passed a moved pin"; exit 1; }
	@python3 scripts/views_equal.py --built views/release_1.1 --committed views/release_2.0 \
	    > $(BUILD)/checks/cases/grade/views_equal.txt; \
	status=$$?; cat $(BUILD)/checks/cases/grade/views_equal.txt; test $$status -eq 1 \
	    && grep -q "^FAIL views: views/release_1.1/tania_xeq_ss.lib differs" $(BUILD)/checks/cases/grade/views_equal.txt \
	    || { echo "grade-cases: the view comparison passed release 1.1's views as release 2.0's"; exit 1; }
	@echo "grade-cases: all three checks failed on their bad inputs"

# seeded DRC draws on the grade's layout, each alone in its own folder, and the windows they checked
GRADE_DRC_SEEDS ?= 2 3 4 5
GRADE_DRC_DRAW_DIRS := $(foreach seed,$(GRADE_DRC_SEEDS),build/signoff/$(GRADE_DRC_NAME)_$(seed))
.PHONY: grade-drc-draws grade-drc-coverage
grade-drc-draws: $(addsuffix /report.json,$(GRADE_DRC_DRAW_DIRS))

build/signoff/$(GRADE_DRC_NAME)_%/report.json: $(GRADE_RESULTS)/6_final.gds
	$(call drc_draw,$(GRADE_CONFIG),$*,$(@D))

grade-drc-coverage: grade-drc-draws
	$(DRC_WINDOWS) --def $(GRADE_RESULTS)/6_final.def $(addprefix --macro-lef ,$(DRC_MACRO_LEFS)) \
	    $(GRADE_SIGNOFF_RUN) $(GRADE_DRC_DRAW_DIRS)

# the same over the whole die: fails while any window is unchecked and lists each one, those at
# least half under a macro apart
.PHONY: grade-drc-all-coverage
grade-drc-all-coverage: grade-drc-draws
	@$(call drc_all_coverage,$(GRADE_RESULTS)/6_final.def,$(addprefix --macro-lef ,$(DRC_MACRO_LEFS)) \
	    $(GRADE_SIGNOFF_RUN) $(GRADE_DRC_DRAW_DIRS),build/signoff/$(GRADE_DRC_NAME)_all_coverage.txt)
