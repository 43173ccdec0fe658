# Release 2.0: the 1.25 GHz grade
# The frozen sources are copied under build/grade/1250mhz and patched there with release 1.1's
# patches and then the grade's own. The grade's stages are release 1.x's targets, run by a make of
# their own over the grade's build folder, sources, constraints and flow settings.

GRADE := 1250mhz
GRADE_DIR := build/grade/$(GRADE)
GRADE_PATCHES := $(ECO_PATCHES) $(sort $(wildcard grades/$(GRADE)/*.patch))
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_CONFIG := signoff/tania_xeq_$(GRADE).toml
GRADE_SDC := constraints/tania_xeq_$(GRADE).func.sdc
GRADE_SHIFT_SDC := constraints/tania_xeq_$(GRADE).shift.sdc
GRADE_FLOW_CONFIG := flow/grade_$(GRADE).mk
GRADE_RESULTS := $(GRADE_DIR)/flow/results/asap7/tania_xeq/lanes$(LANES)
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_DIR) DESIGN_JSON=$(GRADE_DESIGN) FLOW_SDC=$(GRADE_SDC) \
    SHIFT_SDC=$(GRADE_SHIFT_SDC) FLOW_CONFIG=$(GRADE_FLOW_CONFIG) POWER_SDC=$(GRADE_SDC)

.PHONY: grade-sources
grade-sources: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(call hashed,$(FROZEN_SOURCES) $(GRADE_PATCHES) scripts/eco_sources.py)
	python3 scripts/eco_sources.py --out $(GRADE_DIR) $(GRADE_PATCHES)

# the grade's stages, each saved in the grade's own folder
GRADE_STAGES := synth floorplan place cts grt route final views equiv
.PHONY: $(addprefix grade-,$(GRADE_STAGES))
$(addprefix grade-,$(GRADE_STAGES)): grade-%: $(GRADE_DESIGN)
	$(GRADE_MAKE) $*
include tools/grade.mk
