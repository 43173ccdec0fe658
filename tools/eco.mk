# ECO stages on laypnr under OpenROAD-flow-scripts: the SRAM clock gating ECO on the routed
# release 1.0 database, its final report and GDS, and its hand-off views

ECO_RESULTS := $(ECO_DIR)/flow/results/asap7/tania_xeq/lanes$(LANES)
ECO_LOGS := $(ECO_DIR)/flow/logs/asap7/tania_xeq/lanes$(LANES)
ECO_FLOW_MAKE = $(FLOW_MAKE) WORK_HOME=$(abspath $(ECO_DIR)/flow)
ECO_ROUTE_ODB := $(ECO_RESULTS)/5_route.odb
ECO_FINAL_GDS := $(ECO_RESULTS)/6_final.gds
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_VIEWS := $(ECO_VIEWS_DIR)/views.done

# ICGx5p33DC is near the BUFx8 that it replaces in delay and slew into the 27 fF macro clock pin.
# The size table gives a macro another size of the same footprint, pin shapes and clock pin
# capacitance where that keeps its clock arrival closer to release 1.0's.
ECO_GATE_CELL ?= ICGx5p33DC_ASAP7_75t_L
ECO_GATE_SIZES ?= flow/eco_gate_sizes.tcl
ECO_GATE_FAMILY := ICGx4DC_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L

SETTINGS_eco = ECO_GATE_CELL=$(ECO_GATE_CELL) ECO_GATE_SIZES=$(ECO_GATE_SIZES)
ECO_ROUTE_INPUTS := $(call hashed,$(ROUTE_DEF) flow/eco_sram_clock_gating.tcl $(ECO_GATE_SIZES)) \
    $(FLOW_SETTINGS) $(HASH_DIR)/settings-eco.txt
ECO_FINAL_INPUTS := $(call hashed,$(ECO_RESULTS)/5_route.def) $(FLOW_SETTINGS)
$(call hashed,$(ECO_RESULTS)/5_route.def): $(ECO_ROUTE_ODB)

eco_write_view = VIEW=$(1) VIEW_CORNER=$(2) VIEW_LIBS="$(3)" VIEW_ODB=$(ECO_RESULTS)/6_final.odb \
    VIEW_SDC=$(4) VIEW_SPEF=$(ECO_RESULTS)/6_final.spef VIEW_OUT=$(5) \
    $(PNR_EXE) -exit -no_init -threads $(THREADS) flow/views.tcl > $(5).log 2>&1 || (tail -20 $(5).log; exit 1)
eco_export_stage = STAGE_ODB=$(ECO_RESULTS)/$(1).odb STAGE_DEF=$(ECO_RESULTS)/$(1).def \
    STAGE_NETLIST=$(ECO_RESULTS)/$(1).v $(PNR_EXE) -exit -no_init flow/export.tcl > $(ECO_RESULTS)/$(1).export.log 2>&1

.PHONY: eco-route eco-final eco-views
eco-route: $(ECO_ROUTE_ODB)
eco-final: $(ECO_FINAL_GDS)
eco-views: $(ECO_VIEWS)

# The flow's run target reports the status of its log copy, not of the script, so the stage
# counts only if the script wrote its database.
$(ECO_ROUTE_ODB): $(ECO_ROUTE_INPUTS)
	rm -rf $(ECO_DIR)/flow
	@mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route_release.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/eco_sram_clock_gating.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_START=5_route_release.odb ECO_GATE_CELL=$(ECO_GATE_CELL) \
	    ECO_GATE_SIZES=$(if $(ECO_GATE_SIZES),$(abspath $(ECO_GATE_SIZES))) \
	    > $(ECO_DIR)/eco.log 2>&1
	@grep -h "^ECO:\|ERROR" $(ECO_DIR)/eco.log || true
	@test -s $@ || { tail -30 $(ECO_DIR)/eco.log; echo "ECO: no routed database written"; exit 1; }
	$(call eco_export_stage,5_route)

# final report, parasitics and the GDS merged with the macros, as for release 1.0
$(ECO_FINAL_GDS): $(ECO_FINAL_INPUTS)
	$(ECO_FLOW_MAKE) clean_finish
	$(ECO_FLOW_MAKE) do-finish
	$(ECO_FLOW_MAKE) do-gds

# hand-off views of the ECO layout, written as those of release 1.0
$(ECO_VIEWS): $(call hashed,$(ECO_FINAL_GDS) flow/views.tcl constraints/tania_xeq.func.sdc \
    constraints/tania_xeq.shift.sdc scripts/abstract_lef.py scripts/scan_chains.py)
$(call hashed,$(ECO_FINAL_GDS)): $(ECO_FINAL_GDS)
$(ECO_VIEWS):
	rm -rf $(ECO_VIEWS_DIR)
	@mkdir -p $(ECO_VIEWS_DIR)
	grep -v '^set_driving_cell' $(FLOW_SDC) > $(ECO_VIEWS_DIR)/tania_xeq.model.sdc
	cp $(ECO_FINAL_GDS) $(ECO_VIEWS_DIR)/tania_xeq.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_VIEWS_DIR)/tania_xeq.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_VIEWS_DIR)/tania_xeq.spef
	$(call eco_write_view,lef,,$(call flow_libs,SLOW),,$(ECO_VIEWS_DIR)/tania_xeq.bloated.lef)
	$(MAKE) --no-print-directory abstract-lef VIEWS_DIR=$(ECO_VIEWS_DIR) FINAL_DEF=$(ECO_RESULTS)/6_final.def
	$(call eco_write_view,sdc,slow,$(call flow_libs,SLOW),constraints/tania_xeq.func.sdc,$(ECO_VIEWS_DIR)/tania_xeq.func.sdc)
	$(call eco_write_view,sdc,slow,$(call flow_libs,SLOW),constraints/tania_xeq.shift.sdc,$(ECO_VIEWS_DIR)/tania_xeq.shift.sdc)
	$(call eco_write_view,liberty,ss,$(call flow_libs,SLOW),$(ECO_VIEWS_DIR)/tania_xeq.model.sdc,$(ECO_VIEWS_DIR)/tania_xeq_ss.lib)
	$(call eco_write_view,liberty,ff,$(call flow_libs,FAST),$(ECO_VIEWS_DIR)/tania_xeq.model.sdc,$(ECO_VIEWS_DIR)/tania_xeq_ff.lib)
	$(call view_header,$(ECO_VIEWS_DIR)/tania_xeq_ss.lib)
	$(call view_header,$(ECO_VIEWS_DIR)/tania_xeq_ff.lib)
	$(MAKE) --no-print-directory scan-chains VIEWS_DIR=$(ECO_VIEWS_DIR) FINAL_NETLIST=$(ECO_RESULTS)/6_final.v
	touch $@

# SRAM clocks of both layouts, one corner a session
SRAM_CLOCK_REPORT = REPORT_LIBS="$(call flow_libs,$(2))" REPORT_ODB=$(1)/6_final.odb REPORT_SPEF=$(1)/6_final.spef \
    REPORT_SDC=constraints/tania_xeq.func.sdc REPORT_CORNER=$(3) \
    $(PNR_EXE) -exit -no_init -threads $(THREADS) flow/sram_clock_report.tcl > $(4) 2>&1 || (tail -20 $(4); exit 1)

.PHONY: sram-clock-reports
sram-clock-reports: $(FINAL_GDS) $(ECO_FINAL_GDS)
	@mkdir -p $(ECO_DIR)/clocks
	$(call SRAM_CLOCK_REPORT,$(FLOW_RESULTS),SLOW,ss,$(ECO_DIR)/clocks/release_ss.txt)
	$(call SRAM_CLOCK_REPORT,$(FLOW_RESULTS),FAST,ff,$(ECO_DIR)/clocks/release_ff.txt)
	$(call SRAM_CLOCK_REPORT,$(ECO_RESULTS),SLOW,ss,$(ECO_DIR)/clocks/eco_ss.txt)
	$(call SRAM_CLOCK_REPORT,$(ECO_RESULTS),FAST,ff,$(ECO_DIR)/clocks/eco_ff.txt)
	python3 scripts/sram_clocks.py --release $(ECO_DIR)/clocks/release_ss.txt $(ECO_DIR)/clocks/release_ff.txt \
	    --eco $(ECO_DIR)/clocks/eco_ss.txt $(ECO_DIR)/clocks/eco_ff.txt --limit 3

# Size table: the ECO is run once with every gate at each size of the family, and each macro
# takes the size that keeps its clock arrival nearest release 1.0's at SS and FF.
ECO_TRIALS := $(BUILD)/eco/gate_size_trials
.PHONY: eco-gate-sizes
eco-gate-sizes: $(FINAL_GDS)
	@mkdir -p $(ECO_TRIALS)
	$(call SRAM_CLOCK_REPORT,$(FLOW_RESULTS),SLOW,ss,$(ECO_TRIALS)/release_ss.txt)
	$(call SRAM_CLOCK_REPORT,$(FLOW_RESULTS),FAST,ff,$(ECO_TRIALS)/release_ff.txt)
	for size in $(ECO_GATE_FAMILY); do \
	    $(MAKE) --no-print-directory eco-final ECO_DIR=$(ECO_TRIALS)/$$size ECO_GATE_CELL=$$size ECO_GATE_SIZES= || exit 1; \
	    $(call SRAM_CLOCK_REPORT,$(ECO_TRIALS)/$$size/flow/results/asap7/tania_xeq/lanes$(LANES),SLOW,ss,$(ECO_TRIALS)/$$size/ss.txt) || exit 1; \
	    $(call SRAM_CLOCK_REPORT,$(ECO_TRIALS)/$$size/flow/results/asap7/tania_xeq/lanes$(LANES),FAST,ff,$(ECO_TRIALS)/$$size/ff.txt) || exit 1; \
	done
	python3 scripts/eco_gate_sizes.py --release $(ECO_TRIALS)/release_ss.txt $(ECO_TRIALS)/release_ff.txt \
	    $(foreach size,$(ECO_GATE_FAMILY),--trial $(size) $(ECO_TRIALS)/$(size)/ss.txt $(ECO_TRIALS)/$(size)/ff.txt) \
	    --output flow/eco_gate_sizes.tcl
