# Power figures of the final layout for hand-off, from the activity of check-stdcell-power

BUILD ?= build
LANES ?= 2
DESIGN_JSON ?= design.json
FLOW_HOME ?= /opt/orfs/flow
FLOW_RESULTS ?= $(BUILD)/flow/results/asap7/tania_xeq/lanes$(LANES)

POWER_FIGURES_DIR ?= $(BUILD)/checks/power
POWER_FIGURES_NETLIST ?= $(FLOW_RESULTS)/6_final.v
POWER_FIGURES_DEF ?= $(FLOW_RESULTS)/6_final.def
POWER_FIGURES_SPEF ?= $(BUILD)/signoff/final/parasitics/TT.spef
POWER_FIGURES_SDC ?= constraints/tania_xeq.func.sdc
POWER_FIGURES_LIMITS ?= signoff/tania_xeq.limits.toml
POWER_FIGURES_ACTIVITY ?= $(BUILD)/checks/stdcell_power
POWER_FIGURES_BLOCKS ?= 4
POWER_FIGURES_ANNOTATED_MIN ?= 95
POWER_FIGURES_JOBS ?= 3

# typical corner of the kit
POWER_FIGURES_KIT ?= $(FLOW_HOME)/platforms/asap7
POWER_FIGURES_LIBERTY ?= \
    $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT,$(wildcard $(POWER_FIGURES_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib.gz))) \
    $(foreach vt,LVT SLVT,$(POWER_FIGURES_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) \
    $(POWER_FIGURES_KIT)/lib/NLDM/fakeram_256x64.lib $(POWER_FIGURES_KIT)/lib/NLDM/fakeram7_64x256.lib
POWER_FIGURES_LEFS ?= $(POWER_FIGURES_KIT)/lef/asap7_tech_1x_201209.lef \
    $(POWER_FIGURES_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(POWER_FIGURES_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(POWER_FIGURES_KIT)/lef/fakeram_256x64.lef $(POWER_FIGURES_KIT)/lef/fakeram7_64x256.lef

# loads and their bench runs
POWER_FIGURES_LOADS ?= full:test=workload:$(POWER_FIGURES_ACTIVITY)/workload.design.saif \
    idle:test=idle:$(POWER_FIGURES_ACTIVITY)/idle.design.saif \
    partial:test=partial:$(POWER_FIGURES_ACTIVITY)/partial.design.saif

POWER_FIGURES = python3 scripts/power_figures.py --design $(DESIGN_JSON) --limits $(POWER_FIGURES_LIMITS) \
    --netlist $(POWER_FIGURES_NETLIST) --def $(POWER_FIGURES_DEF) --spef $(POWER_FIGURES_SPEF) \
    --sdc $(POWER_FIGURES_SDC) --lef $(POWER_FIGURES_LEFS) --liberty $(POWER_FIGURES_LIBERTY) \
    --blocks $(POWER_FIGURES_BLOCKS) --annotated-min $(POWER_FIGURES_ANNOTATED_MIN) --jobs $(POWER_FIGURES_JOBS)

.PHONY: power-figures power-figures-cases

# The activity comes from the standard-cell power check's runs on the final netlist, which make
# signoff runs first; the script refuses activity that is missing or older than the netlist.
power-figures:
	$(POWER_FIGURES) $(foreach load,$(POWER_FIGURES_LOADS),--load $(load)) --build $(POWER_FIGURES_DIR)

# bad cases
# An empty activity file must stop the script before the timer runs, and activity of the ports
# alone must fail the annotation share after it. The inputs are copied so that they are newer
# than the netlist.
POWER_FIGURES_CASES := tests/cases/power_figures
POWER_FIGURES_CASES_DIR := $(BUILD)/checks/cases/power_figures

power-figures-cases:
	@mkdir -p $(POWER_FIGURES_CASES_DIR)
	@cp $(POWER_FIGURES_CASES)/empty.saif $(POWER_FIGURES_CASES)/ports_only.saif $(POWER_FIGURES_CASES_DIR)/
	@$(POWER_FIGURES) --load full:test=workload:$(POWER_FIGURES_CASES_DIR)/empty.saif \
	    --build $(POWER_FIGURES_CASES_DIR)/empty > $(POWER_FIGURES_CASES_DIR)/empty.txt; \
	    status=$$?; cat $(POWER_FIGURES_CASES_DIR)/empty.txt; \
	    test $$status -eq 1 && grep -q '^FAIL power figures: activity .*empty.saif is empty' $(POWER_FIGURES_CASES_DIR)/empty.txt \
	    || { echo "power-figures-cases: the empty activity file did not fail as expected"; exit 1; }
	@$(POWER_FIGURES) --load full:test=workload:$(POWER_FIGURES_CASES_DIR)/ports_only.saif \
	    --build $(POWER_FIGURES_CASES_DIR)/ports_only > $(POWER_FIGURES_CASES_DIR)/ports_only.txt; \
	    status=$$?; cat $(POWER_FIGURES_CASES_DIR)/ports_only.txt; \
	    test $$status -eq 1 && grep -q '^FAIL power figures: full: [0-9.]*% of [0-9]* pins have activity from the run' \
	    $(POWER_FIGURES_CASES_DIR)/ports_only.txt \
	    || { echo "power-figures-cases: the ports-only activity did not fail as expected"; exit 1; }
	@echo "power-figures-cases: the script failed on each bad input"
