# Spare cells of a placed or routed DEF: count by master and cluster, ties, places and share

SPARE_DEF ?= $(PLACE_DEF)
SPARE_NETLIST ?=
SPARE_CELLS = python3 scripts/spare_cells.py --lef $(KIT_LEFS) --liberty $(SLOW_LIBERTY) $(MACRO_LIBERTY)
SPARE_CASES := tests/cases/spare_cells
SPARE_CASES_DIR := $(BUILD)/checks/spare_cells_cases
SPARE_BAD_CASES := clock_untied input_open logic_driver outside_core high_share no_spares

.PHONY: spare-cells-check spare-cells-cases
spare-cells-check:
	$(SPARE_CELLS) --def $(SPARE_DEF) $(if $(SPARE_NETLIST),--netlist $(SPARE_NETLIST))

# The good case must pass, and each bad case must fail with the line in its .expect file.
spare-cells-cases:
	@mkdir -p $(SPARE_CASES_DIR)
	@$(SPARE_CELLS) --def $(SPARE_CASES)/good.def $$(cat $(SPARE_CASES)/good.args) > $(SPARE_CASES_DIR)/good.txt \
	    || { cat $(SPARE_CASES_DIR)/good.txt; echo "spare-cells-cases: the good case failed"; exit 1; }
	@for case in $(SPARE_BAD_CASES); do \
	    args=$$(cat $(SPARE_CASES)/$$case.args 2>/dev/null); \
	    $(SPARE_CELLS) --def $(SPARE_CASES)/$$case.def $$args > $(SPARE_CASES_DIR)/$$case.txt; status=$$?; \
	    grep "^FAIL" $(SPARE_CASES_DIR)/$$case.txt; \
	    if [ $$status -eq 0 ] || ! grep -q -f $(SPARE_CASES)/$$case.expect $(SPARE_CASES_DIR)/$$case.txt; then \
	        echo "spare-cells-cases: $$case did not fail as expected"; exit 1; \
	    fi; \
	done
	@echo "spare-cells-cases: the good case passed and all $(words $(SPARE_BAD_CASES)) bad cases failed as expected"
