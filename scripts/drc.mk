# DRC draws over the final layout and the share of the die they checked
# Each sign-off DRC run checks a sample of the die's 10 um windows, and --seed draws others. Every
# seeded draw runs alone in its own folder; 'make -j 3 drc-draws' runs three side by side.
# drc-coverage reads which windows the whole run and each draw checked, and fails unless together
# they checked every window.

BUILD ?= build
DRC_SEEDS ?= 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21
DRC_THREADS ?= 4
DRC_DRAW_DIRS := $(foreach seed,$(DRC_SEEDS),$(BUILD)/signoff/drc_$(seed))
DRC_WINDOWS = python3 scripts/drc_windows.py

.PHONY: drc-draws drc-coverage drc-windows-cases

drc-draws: $(addsuffix /report.json,$(DRC_DRAW_DIRS))

$(BUILD)/signoff/drc_%/report.json: $(FINAL_GDS)
	signoff run signoff/tania_xeq.toml --only drc --seed $* -j $(DRC_THREADS) --out $(@D) > $(@D).log 2>&1; \
	    status=$$?; tail -4 $(@D).log; test -f $@ || exit 1; exit $$status

DRC_MACRO_LEFS ?= $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

drc-coverage: drc-draws
	$(DRC_WINDOWS) --require-all --def $(FINAL_DEF) $(addprefix --macro-lef ,$(DRC_MACRO_LEFS)) \
	    $(SIGNOFF_RUN) $(DRC_DRAW_DIRS)

# bad cases: a made-up 30 x 20 um die with draws of its own; two good draws cover it, a third
# has a clip at a window edge that stays unplaced, and each bad input must fail with the line of
# its .expected file.
DRC_CASES := tests/cases/drc_windows
DRC_CASES_DIR ?= $(BUILD)/checks/drc_windows

drc_case = $(DRC_WINDOWS) $(2) > $(DRC_CASES_DIR)/$(1).txt; \
    status=$$?; cat $(DRC_CASES_DIR)/$(1).txt; \
    test $$status -eq 1 || { echo "drc-windows-cases: $(1) did not fail"; exit 1; }; \
    grep -q -f $(DRC_CASES)/$(1).expected $(DRC_CASES_DIR)/$(1).txt \
        || { echo "drc-windows-cases: $(1) missed its line"; exit 1; }

drc-windows-cases:
	@python3 $(DRC_CASES)/make_cases.py $(DRC_CASES_DIR)/draws
	@$(DRC_WINDOWS) --require-all --def $(DRC_CASES_DIR)/draws/die.def $(DRC_CASES_DIR)/draws/south \
	    $(DRC_CASES_DIR)/draws/north $(DRC_CASES_DIR)/draws/edge > $(DRC_CASES_DIR)/good.txt \
	    || { cat $(DRC_CASES_DIR)/good.txt; echo "drc-windows-cases: the good draws failed"; exit 1; }
	@grep -q "^covered 6 of 6 windows .* 1 clips left unplaced" $(DRC_CASES_DIR)/good.txt \
	    || { cat $(DRC_CASES_DIR)/good.txt; echo "drc-windows-cases: the good draws did not cover the die"; exit 1; }
	@for name in no_report no_figure no_windows two_windows off_grid outside twice violations unreadable; do \
	    $(call drc_case,$$name,--def $(DRC_CASES_DIR)/draws/die.def $(DRC_CASES_DIR)/draws/$$name) || exit 1; \
	done
	@$(call drc_case,uncovered,--require-all --def $(DRC_CASES_DIR)/draws/die.def $(DRC_CASES_DIR)/draws/south)
	@$(call drc_case,no_die,--def $(DRC_CASES_DIR)/draws/no_die.def $(DRC_CASES_DIR)/draws/south)
	@$(DRC_WINDOWS) --def $(DRC_CASES_DIR)/draws/die_macro.def --macro-lef $(DRC_CASES_DIR)/draws/block.lef \
	    $(DRC_CASES_DIR)/draws/south > $(DRC_CASES_DIR)/macro.txt \
	    || { cat $(DRC_CASES_DIR)/macro.txt; echo "drc-windows-cases: the draw with a macro failed"; exit 1; }
	@grep -q "^  \.m\.$$" $(DRC_CASES_DIR)/macro.txt && grep -q "1 of the 3 unchecked windows are at least half under one" \
	    $(DRC_CASES_DIR)/macro.txt || { cat $(DRC_CASES_DIR)/macro.txt; echo "drc-windows-cases: the macro was not found"; exit 1; }
	@$(call drc_case,macro_no_size,--def $(DRC_CASES_DIR)/draws/die_macro.def \
	    --macro-lef $(DRC_CASES_DIR)/draws/no_size.lef $(DRC_CASES_DIR)/draws/south)
	@$(call drc_case,macro_not_placed,--def $(DRC_CASES_DIR)/draws/die.def \
	    --macro-lef $(DRC_CASES_DIR)/draws/block.lef $(DRC_CASES_DIR)/draws/south)
	@echo "drc-windows-cases: the good draws covered the die and every bad input failed as expected"
