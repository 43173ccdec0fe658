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

drc_draw = signoff run $(1) --only drc --seed $(2) -j $(DRC_THREADS) --out $(3) > $(3).log 2>&1; \
    status=$$?; tail -4 $(3).log; test -f $(3)/report.json || exit 1; exit $$status

$(BUILD)/signoff/drc_%/report.json: $(FINAL_GDS)
	$(call drc_draw,signoff/tania_xeq.toml,$*,$(@D))

DRC_MACRO_LEFS ?= $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

drc-coverage: drc-draws
	$(DRC_WINDOWS) --require-all --def $(FINAL_DEF) $(addprefix --macro-lef ,$(DRC_MACRO_LEFS)) \
	    $(SIGNOFF_RUN) $(DRC_DRAW_DIRS)

# release 1.1: seeded draws on the SRAM clock gating ECO's layout
# eco-drc-coverage lists the windows that the ECO changed (cells added, removed, resized or moved,
# from the two final DEFs) and fails while any of them is unchecked by the ECO's sign-off run and
# its draws. eco-drc-all-coverage asks the same of every window of the die. The ECO's make include
# comes later, so its results folder is spelled out here.
# Seeds 2, 20 to 24, 3 and 19 were chosen for the ECO windows, and 31, 10, 32, 8, 33 and 18 for windows
# that no earlier draw had checked; the last 31, from probes of seeds 1 to 80, for the rest of the die
# (runs/eco_drc_draws.rst).
ECO_DRC_CONFIG ?= signoff/tania_xeq_sram_clock_gating.toml
ECO_DRC_RESULTS := $(BUILD)/eco/sram_clock_gating/flow/results/asap7/tania_xeq/lanes$(LANES)
ECO_DRC_SEEDS ?= 2 20 21 22 23 24 3 19 31 10 32 8 33 18 \
    41 47 12 48 51 65 71 14 28 44 68 4 7 13 15 30 34 35 37 45 49 52 53 55 59 61 66 67 72 75 76
ECO_DRC_DRAW_DIRS := $(foreach seed,$(ECO_DRC_SEEDS),$(BUILD)/signoff/eco_drc_$(seed))
ECO_CELL_LEFS ?= $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(DRC_MACRO_LEFS)
ECO_WINDOWS = python3 scripts/eco_windows.py

.PHONY: eco-drc-draws eco-drc-coverage eco-drc-all-coverage eco-drc-all-coverage-cases eco-windows-cases

eco-drc-draws: $(addsuffix /report.json,$(ECO_DRC_DRAW_DIRS))

$(BUILD)/signoff/eco_drc_%/report.json: $(ECO_DRC_RESULTS)/6_final.gds
	$(call drc_draw,$(ECO_DRC_CONFIG),$*,$(@D))

eco-drc-coverage: eco-drc-draws
	@$(DRC_WINDOWS) --def $(ECO_DRC_RESULTS)/6_final.def $(addprefix --macro-lef ,$(DRC_MACRO_LEFS)) \
	    $(ECO_SIGNOFF_RUN) $(ECO_DRC_DRAW_DIRS)
	$(ECO_WINDOWS) --wiring --before $(FINAL_DEF) --after $(ECO_DRC_RESULTS)/6_final.def $(addprefix --lef ,$(ECO_CELL_LEFS)) \
	    $(ECO_SIGNOFF_RUN) $(ECO_DRC_DRAW_DIRS)

# whole die
# The script names only the first eight unchecked windows, so the list is read back from its map,
# where an unchecked window is m (at least half under a macro) or a dot.
drc_unchecked = awk '/^map, north row first/ { map = 1; next } \
    map && /^  [0-9m.]+$$/ { line[rows++] = $$1; next } { map = 0 } \
    END { for (column = 1; column <= length(line[0]); column++) for (row = 0; row < rows; row++) { \
        mark = substr(line[rows - 1 - row], column, 1); place = sprintf(" (%d, %d)", column - 1, row); \
        if (mark == "m") macro = macro place; else if (mark == ".") other = other place } \
      if (macro != "") print "unchecked, at least half under a macro:" macro; \
      if (other != "") print "unchecked, not under a macro:" other }' $(1)

drc_all_coverage = ($(DRC_WINDOWS) --require-all --def $(1) $(2) > $(3); \
    status=$$?; cat $(3); $(call drc_unchecked,$(3)); exit $$status)

ECO_DRC_ALL_REPORT ?= $(BUILD)/signoff/eco_drc_all_coverage.txt

eco-drc-all-coverage: eco-drc-draws
	@$(call drc_all_coverage,$(ECO_DRC_RESULTS)/6_final.def,$(addprefix --macro-lef ,$(DRC_MACRO_LEFS)) \
	    $(ECO_SIGNOFF_RUN) $(ECO_DRC_DRAW_DIRS),$(ECO_DRC_ALL_REPORT))

# bad cases on the made-up die of drc-windows-cases: the south row alone must fail and list the
# north row, with the macro's window apart; both rows must pass and list nothing.
ECO_DRC_ALL_CASES_DIR ?= $(BUILD)/checks/eco_drc_all

eco-drc-all-coverage-cases:
	@mkdir -p $(ECO_DRC_ALL_CASES_DIR)
	@python3 $(DRC_CASES)/make_cases.py $(ECO_DRC_ALL_CASES_DIR)/draws
	@$(call drc_all_coverage,$(ECO_DRC_ALL_CASES_DIR)/draws/die.def,$(ECO_DRC_ALL_CASES_DIR)/draws/south \
	    $(ECO_DRC_ALL_CASES_DIR)/draws/north,$(ECO_DRC_ALL_CASES_DIR)/good.txt) > $(ECO_DRC_ALL_CASES_DIR)/good.log \
	    || { cat $(ECO_DRC_ALL_CASES_DIR)/good.log; echo "eco-drc-all-coverage-cases: the good draws failed"; exit 1; }
	@! grep -q "^unchecked" $(ECO_DRC_ALL_CASES_DIR)/good.log \
	    || { cat $(ECO_DRC_ALL_CASES_DIR)/good.log; echo "eco-drc-all-coverage-cases: the good draws listed windows"; exit 1; }
	@! $(call drc_all_coverage,$(ECO_DRC_ALL_CASES_DIR)/draws/die.def,$(ECO_DRC_ALL_CASES_DIR)/draws/south,$(ECO_DRC_ALL_CASES_DIR)/south.txt) \
	    > $(ECO_DRC_ALL_CASES_DIR)/south.log || { cat $(ECO_DRC_ALL_CASES_DIR)/south.log; \
	    echo "eco-drc-all-coverage-cases: the south row alone did not fail"; exit 1; }
	@grep -qx "unchecked, not under a macro: (0, 1) (1, 1) (2, 1)" $(ECO_DRC_ALL_CASES_DIR)/south.log \
	    || { cat $(ECO_DRC_ALL_CASES_DIR)/south.log; echo "eco-drc-all-coverage-cases: the north row was not listed"; exit 1; }
	@! $(call drc_all_coverage,$(ECO_DRC_ALL_CASES_DIR)/draws/die_macro.def,--macro-lef $(ECO_DRC_ALL_CASES_DIR)/draws/block.lef \
	    $(ECO_DRC_ALL_CASES_DIR)/draws/south,$(ECO_DRC_ALL_CASES_DIR)/macro.txt) > $(ECO_DRC_ALL_CASES_DIR)/macro.log \
	    || { cat $(ECO_DRC_ALL_CASES_DIR)/macro.log; echo "eco-drc-all-coverage-cases: the draw with a macro did not fail"; exit 1; }
	@grep -qx "unchecked, at least half under a macro: (1, 1)" $(ECO_DRC_ALL_CASES_DIR)/macro.log \
	    && grep -qx "unchecked, not under a macro: (0, 1) (2, 1)" $(ECO_DRC_ALL_CASES_DIR)/macro.log \
	    || { cat $(ECO_DRC_ALL_CASES_DIR)/macro.log; echo "eco-drc-all-coverage-cases: the macro's window was not apart"; exit 1; }
	@echo "eco-drc-all-coverage-cases: the good draws passed, and the south row alone failed with the north row listed"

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

# ECO window cases: a made-up 30 x 20 um die changed between two DEFs; the good draws check all
# five ECO windows, and each bad input must fail with the line of its .expected file.
ECO_WINDOW_CASES := tests/cases/eco_windows
ECO_WINDOW_CASES_DIR ?= $(BUILD)/checks/eco_windows
ECO_CASE_INPUTS = $(ECO_WINDOW_CASES_DIR)/inputs

eco_window_case = $(ECO_WINDOWS) $(4) --lef $(ECO_CASE_INPUTS)/cells.lef --before $(ECO_CASE_INPUTS)/before.def \
    --after $(ECO_CASE_INPUTS)/$(2) $(addprefix $(ECO_CASE_INPUTS)/,$(3)) > $(ECO_WINDOW_CASES_DIR)/$(1).txt; \
    status=$$?; cat $(ECO_WINDOW_CASES_DIR)/$(1).txt; \
    test $$status -eq 1 || { echo "eco-windows-cases: $(1) did not fail"; exit 1; }; \
    grep -q -f $(ECO_WINDOW_CASES)/$(1).expected $(ECO_WINDOW_CASES_DIR)/$(1).txt \
        || { echo "eco-windows-cases: $(1) missed its line"; exit 1; }

eco-windows-cases:
	@python3 $(ECO_WINDOW_CASES)/make_cases.py $(ECO_CASE_INPUTS)
	@$(ECO_WINDOWS) --wiring --lef $(ECO_CASE_INPUTS)/cells.lef --before $(ECO_CASE_INPUTS)/before.def \
	    --after $(ECO_CASE_INPUTS)/after.def $(ECO_CASE_INPUTS)/south $(ECO_CASE_INPUTS)/north \
	    > $(ECO_WINDOW_CASES_DIR)/good.txt \
	    || { cat $(ECO_WINDOW_CASES_DIR)/good.txt; echo "eco-windows-cases: the good draws failed"; exit 1; }
	@grep -q "^  (0, 0) (0, 1) (1, 0) (1, 1) (2, 0)$$" $(ECO_WINDOW_CASES_DIR)/good.txt \
	    && grep -q "^checked 5 of 5 ECO windows" $(ECO_WINDOW_CASES_DIR)/good.txt \
	    && grep -q "touch 4 windows, 1 of them outside the ECO windows" $(ECO_WINDOW_CASES_DIR)/good.txt \
	    || { cat $(ECO_WINDOW_CASES_DIR)/good.txt; echo "eco-windows-cases: the good draws gave other windows"; exit 1; }
	@$(call eco_window_case,uncovered,after.def,south)
	@$(call eco_window_case,unplaced_clip,after.def,south north_edge)
	@$(call eco_window_case,same,before.def,south north)
	@$(call eco_window_case,unknown_master,unknown_master.def,south north)
	@$(call eco_window_case,other_die,other_die.def,south north)
	@$(call eco_window_case,unplaced_cell,unplaced.def,south north)
	@$(call eco_window_case,count,count.def,south north)
	@$(call eco_window_case,outside,outside.def,south north)
	@$(call eco_window_case,star,star.def,south north,--wiring)
	@$(call eco_window_case,violations,after.def,south north_violations)
	@$(call eco_window_case,no_report,after.def,south no_report)
	@echo "eco-windows-cases: the good draws checked every ECO window and every bad input failed as expected"
