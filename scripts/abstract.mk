# LEF abstract of the routed block with the reserved M7 tracks open, and its own check

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
FINAL_DEF ?= build/flow/results/asap7/tania_xeq/lanes2/6_final.def
VIEWS_DIR ?= build/views
TECH_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ABSTRACT_LEF := $(VIEWS_DIR)/tania_xeq.lef
BLOATED_LEF ?= $(VIEWS_DIR)/tania_xeq.bloated.lef

# The final report deletes the routing obstructions before it writes the final DEF, so the M7
# reservation is read from the routed DEF of the same run.
RESERVATION_DEF ?= $(dir $(FINAL_DEF))5_route.def

ABSTRACT_LEF_WRITER = python3 scripts/abstract_lef.py --tech-lef $(TECH_LEF)
CHECK_ABSTRACT = python3 scripts/check_abstract.py --tech-lef $(TECH_LEF)

.PHONY: abstract-lef check-abstract check-abstract-cases

abstract-lef:
	@mkdir -p $(VIEWS_DIR)
	$(ABSTRACT_LEF_WRITER) $(ABSTRACT_LEF) --def $(FINAL_DEF) --blockages $(RESERVATION_DEF)

check-abstract: abstract-lef
	$(CHECK_ABSTRACT) --lef $(ABSTRACT_LEF) --def $(FINAL_DEF) --blockages $(RESERVATION_DEF) \
	    --rtl rtl/tania_xeq.sv --inserted signoff/tania_xeq.toml

# bad cases
# The small block's own abstract must pass, and every bad input must fail with each line of its
# .expected file, a pattern a line.
ABSTRACT_CASES := tests/cases/check_abstract
ABSTRACT_CASES_DIR ?= $(BUILD)/checks/check_abstract
SMALL_BLOCK = --def $(ABSTRACT_CASES)/block.def --rtl $(ABSTRACT_CASES)/block.sv

abstract_case = $(CHECK_ABSTRACT) $(2) > $(ABSTRACT_CASES_DIR)/$(1).txt; \
    status=$$?; cat $(ABSTRACT_CASES_DIR)/$(1).txt; \
    test $$status -eq 1 || { echo "check-abstract-cases: $(1) did not fail"; exit 1; }; \
    while read -r pattern; do \
        grep -q -- "$$pattern" $(ABSTRACT_CASES_DIR)/$(1).txt || { echo "check-abstract-cases: $(1) missed $$pattern"; exit 1; }; \
    done < $(ABSTRACT_CASES)/$(1).expected

check-abstract-cases:
	@mkdir -p $(ABSTRACT_CASES_DIR)
	@$(ABSTRACT_LEF_WRITER) $(ABSTRACT_CASES_DIR)/block.lef --def $(ABSTRACT_CASES)/block.def
	@$(CHECK_ABSTRACT) --lef $(ABSTRACT_CASES_DIR)/block.lef $(SMALL_BLOCK) > $(ABSTRACT_CASES_DIR)/block.txt \
	    || { cat $(ABSTRACT_CASES_DIR)/block.txt; echo "check-abstract-cases: the small block's abstract failed"; exit 1; }
	@$(call abstract_case,bloated,--lef $(BLOATED_LEF) --def $(FINAL_DEF) --blockages $(RESERVATION_DEF))
	@$(call abstract_case,bad_abstract,--lef $(ABSTRACT_CASES)/bad_abstract.lef $(SMALL_BLOCK))
	@$(call abstract_case,bad_block,--lef $(ABSTRACT_CASES_DIR)/block.lef --def $(ABSTRACT_CASES)/bad_block.def \
	    --rtl $(ABSTRACT_CASES)/block.sv)
	@$(call abstract_case,narrow_strips,--lef $(ABSTRACT_CASES)/narrow_strips.lef $(SMALL_BLOCK))
	@$(call abstract_case,unreadable,--lef $(ABSTRACT_CASES)/unreadable.lef $(SMALL_BLOCK))
	@echo "check-abstract-cases: the small block's abstract passed and every bad input failed as expected"
