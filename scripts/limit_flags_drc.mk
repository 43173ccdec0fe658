# Release 2.2: DRC windows of the limit flags ECO, found from its changed wiring, and their draws

LF_RESULTS ?= $(LF_DIR)/flow/results/asap7/tania_xeq/lanes$(LANES)
LF_START_DEF ?= $(LP_RESULTS)/6_final.def
LF_FINAL_DEF ?= $(LF_RESULTS)/6_final.def
LF_FINAL_GDS ?= $(LF_RESULTS)/6_final.gds
LF_SIGNOFF_RUN ?= build/signoff/$(LF)
LF_DRC_DIR ?= $(LF_DIR)/drc
LF_WIRING_WINDOWS = python3 scripts/eco_wiring_windows.py

# nets that only one of the two DEFs may hold, for example a spare cell's new output net, by name or
# in files of one name a line
LF_NEW_NETS ?=
LF_REMOVED_NETS ?=
LF_NEW_NET_LISTS ?= $(LF_DRC_DIR)/new_nets.txt
LF_REMOVED_NET_LISTS ?=

.PHONY: lf-drc-windows lf-drc-draws lf-drc-coverage lf-unreached-windows lf-windows-cases

# changed nets and their windows
lf-drc-windows: $(LF_DRC_DIR)/windows.txt

# The ECO's own nets, which release 2.1 lacks, are those it names limit_flags_*.
$(LF_DRC_DIR)/new_nets.txt: $(call hashed,$(LF_FINAL_DEF))
	@mkdir -p $(@D)
	grep '^limit_flags_' $(LF_ECO_DIR)/changed_nets.txt > $@

$(call hashed,$(LF_FINAL_DEF)): $(LF_FINAL_GDS)
$(LF_DRC_DIR)/windows.txt: $(call hashed,$(LF_START_DEF) $(LF_FINAL_DEF) scripts/eco_wiring_windows.py) \
    $(LF_NEW_NET_LISTS) $(LF_REMOVED_NET_LISTS)
	@mkdir -p $(@D)
	@$(LF_WIRING_WINDOWS) changed --start $(LF_START_DEF) --final $(LF_FINAL_DEF) --lef $(TECH_LEF) \
	    $(foreach net,$(LF_NEW_NETS),--new-net '$(net)') $(foreach net,$(LF_REMOVED_NETS),--removed-net '$(net)') \
	    $(addprefix --new-net-list ,$(LF_NEW_NET_LISTS)) $(addprefix --removed-net-list ,$(LF_REMOVED_NET_LISTS)) \
	    --out $@ > $(@D)/windows.log; \
	status=$$?; cat $(@D)/windows.log; exit $$status

# seeded draws, each alone in its own folder
# The seeds are those of release 2.1's draws that together reached every changed window that the
# default draw misses, picked greedily. Most seeds draw the same windows on release 2.2's GDS, but
# not every one, so make lf-drc-coverage judges the draws themselves.
LF_DRC_SEEDS ?= 39 24 9 3 23 25 40
LF_DRC_DRAW_DIRS := $(foreach seed,$(LF_DRC_SEEDS),build/signoff/lf_drc_$(seed))

lf-drc-draws: $(addsuffix /report.json,$(LF_DRC_DRAW_DIRS))
	@test -n "$(LF_DRC_SEEDS)" || { echo "lf-drc-draws: no seeds given in LF_DRC_SEEDS"; exit 1; }

build/signoff/lf_drc_%/report.json: $(LF_FINAL_GDS)
	$(call drc_draw,$(LF_CONFIG),$*,$(@D))

# changed windows against the sign-off run's default draw and the seeded draws
lf-drc-coverage: $(LF_DRC_DIR)/windows.txt $(addsuffix /report.json,$(LF_DRC_DRAW_DIRS))
	$(LF_WIRING_WINDOWS) coverage --windows $(LF_DRC_DIR)/windows.txt $(LF_SIGNOFF_RUN) $(LF_DRC_DRAW_DIRS)

# release 2.1's windows that none of its draws checked, as boxes in microns for the ECO's routing
# The report is the one lp-drc-all-coverage writes. It is read as it stands, because remaking it
# would remake release 2.1's draws.
LP_DRC_ALL_REPORT ?= build/signoff/lp_drc_all_coverage.txt

lf-unreached-windows:
	@mkdir -p $(LF_DRC_DIR)
	$(LF_WIRING_WINDOWS) unreached --report $(LP_DRC_ALL_REPORT) --def $(LF_START_DEF) \
	    --out $(LF_DRC_DIR)/unreached.txt

# bad cases on a made-up 30 x 20 um die (tests/cases/eco_wiring_windows/make_cases.py)
# A failing case must exit 1 with a line matching its .expected pattern. A passing case must print
# every line of its .expected file exactly, and an unreached case must write exactly its .boxes file.
LF_WINDOW_CASES := tests/cases/eco_wiring_windows
LF_WINDOW_CASES_DIR ?= $(LF_DRC_DIR)/cases
LF_CASE_INPUTS = $(LF_WINDOW_CASES_DIR)/inputs
LF_CASE_CHANGED = changed --lef $(LF_CASE_INPUTS)/tech.lef --start $(LF_CASE_INPUTS)/start.def

lf_window_fail = $(LF_WIRING_WINDOWS) $(2) > $(LF_WINDOW_CASES_DIR)/$(1).txt; \
    status=$$?; \
    test $$status -eq 1 || { cat $(LF_WINDOW_CASES_DIR)/$(1).txt; echo "lf-windows-cases: $(1) did not fail"; exit 1; }; \
    grep -q -f $(LF_WINDOW_CASES)/$(1).expected $(LF_WINDOW_CASES_DIR)/$(1).txt \
        || { cat $(LF_WINDOW_CASES_DIR)/$(1).txt; echo "lf-windows-cases: $(1) missed its line"; exit 1; }; \
    echo "$(1): failed as expected: $$(grep -m 1 -f $(LF_WINDOW_CASES)/$(1).expected $(LF_WINDOW_CASES_DIR)/$(1).txt)"

lf_window_pass = $(LF_WIRING_WINDOWS) $(2) > $(LF_WINDOW_CASES_DIR)/$(1).txt \
    || { cat $(LF_WINDOW_CASES_DIR)/$(1).txt; echo "lf-windows-cases: $(1) failed"; exit 1; }; \
    while IFS= read -r line; do \
        grep -q -x -F -- "$$line" $(LF_WINDOW_CASES_DIR)/$(1).txt \
        || { cat $(LF_WINDOW_CASES_DIR)/$(1).txt; echo "lf-windows-cases: $(1) did not print '$$line'"; exit 1; }; \
    done < $(LF_WINDOW_CASES)/$(1).expected; \
    echo "$(1): passed with its $$(wc -l < $(LF_WINDOW_CASES)/$(1).expected) expected lines"

lf-windows-cases:
	@rm -rf $(LF_WINDOW_CASES_DIR)
	@mkdir -p $(LF_WINDOW_CASES_DIR)
	@python3 $(LF_WINDOW_CASES)/make_cases.py $(LF_CASE_INPUTS)

	@$(call lf_window_pass,changed,$(LF_CASE_CHANGED) --final $(LF_CASE_INPUTS)/changed.def \
	    --out $(LF_WINDOW_CASES_DIR)/windows.txt)
	@$(call lf_window_pass,new_net_named,$(LF_CASE_CHANGED) --final $(LF_CASE_INPUTS)/new_net.def --new-net n_new)
	@$(call lf_window_pass,new_net_list,$(LF_CASE_CHANGED) --final $(LF_CASE_INPUTS)/new_net.def \
	    --new-net-list $(LF_CASE_INPUTS)/new_nets.txt)
	@$(call lf_window_pass,removed_net_list,$(LF_CASE_CHANGED) --final $(LF_CASE_INPUTS)/removed_net.def \
	    --removed-net-list $(LF_CASE_INPUTS)/removed_nets.txt)
	@$(call lf_window_pass,power,$(LF_CASE_CHANGED) --final $(LF_CASE_INPUTS)/power.def)
	@$(call lf_window_fail,same,$(LF_CASE_CHANGED) --final $(LF_CASE_INPUTS)/same.def \
	    --out $(LF_WINDOW_CASES_DIR)/same_windows.txt)
	@test ! -e $(LF_WINDOW_CASES_DIR)/same_windows.txt || { echo "lf-windows-cases: same wrote its windows"; exit 1; }
	@$(call lf_window_fail,unparsed,$(LF_CASE_CHANGED) --final $(LF_CASE_INPUTS)/unparsed.def)
	@$(call lf_window_fail,unparsed_start,changed --lef $(LF_CASE_INPUTS)/tech.lef \
	    --start $(LF_CASE_INPUTS)/unparsed_start.def --final $(LF_CASE_INPUTS)/unparsed_start.def)
	@$(call lf_window_fail,new_net,$(LF_CASE_CHANGED) --final $(LF_CASE_INPUTS)/new_net.def)
	@$(call lf_window_fail,new_net_wrong,$(LF_CASE_CHANGED) --final $(LF_CASE_INPUTS)/changed.def --new-net n_flag)
	@$(call lf_window_fail,removed_net,$(LF_CASE_CHANGED) --final $(LF_CASE_INPUTS)/removed_net.def)
	@$(call lf_window_fail,count,$(LF_CASE_CHANGED) --final $(LF_CASE_INPUTS)/count.def)
	@$(call lf_window_fail,star,$(LF_CASE_CHANGED) --final $(LF_CASE_INPUTS)/star.def)
	@$(call lf_window_fail,outside,$(LF_CASE_CHANGED) --final $(LF_CASE_INPUTS)/outside.def)
	@$(call lf_window_fail,moved,$(LF_CASE_CHANGED) --final $(LF_CASE_INPUTS)/moved.def)
	@$(call lf_window_fail,other_die,$(LF_CASE_CHANGED) --final $(LF_CASE_INPUTS)/other_die.def)

	@$(call lf_window_pass,coverage,coverage --windows $(LF_WINDOW_CASES_DIR)/windows.txt \
	    $(LF_CASE_INPUTS)/south $(LF_CASE_INPUTS)/north)
	@$(call lf_window_fail,coverage_uncovered,coverage --windows $(LF_WINDOW_CASES_DIR)/windows.txt \
	    $(LF_CASE_INPUTS)/south)
	@$(call lf_window_fail,coverage_violations,coverage --windows $(LF_WINDOW_CASES_DIR)/windows.txt \
	    $(LF_CASE_INPUTS)/south $(LF_CASE_INPUTS)/north_violations)
	@$(call lf_window_fail,coverage_no_draw,coverage --windows $(LF_WINDOW_CASES_DIR)/windows.txt \
	    $(LF_CASE_INPUTS)/south $(LF_CASE_INPUTS)/no_such_draw)
	@$(call lf_window_fail,coverage_no_windows,coverage --windows $(LF_CASE_INPUTS)/start.def \
	    $(LF_CASE_INPUTS)/south $(LF_CASE_INPUTS)/north)

	@for name in unreached unreached_odd; do \
	    case $$name in unreached) report=south_report.txt; def=start.def;; *) report=odd_report.txt; def=odd_die.def;; esac; \
	    $(LF_WIRING_WINDOWS) unreached --report $(LF_CASE_INPUTS)/$$report --def $(LF_CASE_INPUTS)/$$def \
	        --out $(LF_WINDOW_CASES_DIR)/$$name.txt > $(LF_WINDOW_CASES_DIR)/$$name.log \
	    || { cat $(LF_WINDOW_CASES_DIR)/$$name.log; echo "lf-windows-cases: $$name failed"; exit 1; }; \
	    cmp $(LF_WINDOW_CASES)/$$name.boxes $(LF_WINDOW_CASES_DIR)/$$name.txt \
	    || { echo "lf-windows-cases: $$name wrote other boxes"; exit 1; }; \
	    echo "$$name: wrote the $$(wc -l < $(LF_WINDOW_CASES)/$$name.boxes) expected boxes"; \
	done
	@$(call lf_window_fail,unreached_wrong_count,unreached --report $(LF_CASE_INPUTS)/wrong_count.txt \
	    --def $(LF_CASE_INPUTS)/start.def --out $(LF_WINDOW_CASES_DIR)/wrong_count_boxes.txt)
	@$(call lf_window_fail,unreached_no_map,unreached --report $(LF_CASE_INPUTS)/no_map.txt \
	    --def $(LF_CASE_INPUTS)/start.def --out $(LF_WINDOW_CASES_DIR)/no_map_boxes.txt)
	@$(call lf_window_fail,unreached_other_die,unreached --report $(LF_CASE_INPUTS)/south_report.txt \
	    --def $(LF_CASE_INPUTS)/other_die.def --out $(LF_WINDOW_CASES_DIR)/other_die_boxes.txt)
	@$(call lf_window_fail,unreached_no_report,unreached --report $(LF_CASE_INPUTS)/no_such_report.txt \
	    --def $(LF_CASE_INPUTS)/start.def --out $(LF_WINDOW_CASES_DIR)/no_report_boxes.txt)
	@echo "lf-windows-cases: every passing case printed its lines and every bad input failed as expected"
