# Tool steps of the flow: synthesis (gatesyn), place and route (laypnr under OpenROAD-flow-scripts)
# and equivalence (eqcheck)

PNR_EXE := $(shell command -v laypnr)

# laypnr's tree builder spends skew on setup unless -max_skew bounds it, and the scan chains,
# whose shift paths have no logic, then pay for that skew in hold cells. The slew aim is the
# sign-off limit at register clock pins (60 ps at the typical corner), met here at the slow one.
CTS_TREE_LIMITS := -max_skew 20 -max_slew 60

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
    LANES=$(LANES) OPENROAD_EXE=$(PNR_EXE) CTS_TREE_LIMITS="$(CTS_TREE_LIMITS)"

# synthesis
$(SYNTH_NETLIST): $(SYNTH_INPUTS) $(SYNTH_DIR)/files.f
	@mkdir -p $(@D)
	gatesyn tools/synth.tcl $(SYNTH_DIR)/files.f $(LANES) $(FLOW_SDC) $(SYNTH_DIR) $(THREADS) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# A saved stage as DEF and netlist: OpenROAD cannot read laypnr's database, and sign-off takes DEF.
export_stage = STAGE_ODB=$(FLOW_RESULTS)/$(1).odb STAGE_DEF=$(FLOW_RESULTS)/$(1).def \
    STAGE_NETLIST=$(FLOW_RESULTS)/$(1).v $(PNR_EXE) -exit -no_init flow/export.tcl > $(FLOW_RESULTS)/$(1).export.log 2>&1

# floorplan: netlist import, outline, pins, macros, taps and power grid
$(FLOORPLAN_DEF): $(FLOORPLAN_INPUTS)
	$(FLOW_MAKE) clean_synth clean_floorplan
	$(FLOW_MAKE) do-yosys do-1_synth do-floorplan
	$(call export_stage,2_floorplan)

# placement: global placement, scan stitching, repair and detailed placement
$(PLACE_DEF): $(PLACE_INPUTS)
	$(FLOW_MAKE) clean_place
	$(FLOW_MAKE) do-place
	$(call export_stage,3_3_place_gp)
	$(call export_stage,3_place)

# clock tree: tree, SRAM clocks, then setup and hold repair against the tree's own port budgets
$(CTS_DEF): $(CTS_INPUTS)
	$(FLOW_MAKE) clean_cts
	$(FLOW_MAKE) do-cts
	$(call export_stage,4_cts)

# global routing with repair on its parasitics, and antenna repair
$(GRT_DEF): $(GRT_INPUTS)
	$(FLOW_MAKE) clean_route
	$(FLOW_MAKE) do-5_1_grt
	$(call export_stage,5_1_grt)

# detailed routing and filler cells, from a global route with no overflow and setup within 1% of
# the period
FLOW_LOGS := $(BUILD)/flow/logs/asap7/tania_xeq/lanes$(LANES)
$(ROUTE_DEF): $(ROUTE_INPUTS)
	python3 tools/judge_grt.py $(FLOW_LOGS)/5_1_grt.json $(FLOW_LOGS)/5_1_grt.log \
	    $$(cat $(FLOW_RESULTS)/clock_period.txt)
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call export_stage,5_2_route)
	$(call export_stage,5_route)

# final database, DEF, netlist and parasitics, then the GDS merged with the macros
$(FINAL_GDS): $(FINAL_INPUTS)
	$(FLOW_MAKE) clean_finish
	$(FLOW_MAKE) do-finish
	$(FLOW_MAKE) do-gds

# hand-off views: GDS, LEF, a Liberty model for each corner, scan netlist, SPEF and SDC
# The Liberty models are timed from an SDC without set_driving_cell, which would count the
# clock port's driver into every arc.
flow_libs = $$($(FLOW_MAKE) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')
write_view = VIEW=$(1) VIEW_CORNER=$(2) VIEW_LIBS="$(3)" VIEW_ODB=$(FLOW_RESULTS)/6_final.odb \
    VIEW_SDC=$(4) VIEW_SPEF=$(FLOW_RESULTS)/6_final.spef VIEW_OUT=$(5) \
    $(PNR_EXE) -exit -no_init -threads $(THREADS) flow/views.tcl > $(5).log 2>&1 || (tail -20 $(5).log; exit 1)

$(VIEWS): $(VIEWS_INPUTS)
	@mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $(FLOW_SDC) > $(VIEWS_DIR)/tania_xeq.model.sdc
	cp $(FINAL_GDS) $(VIEWS_DIR)/tania_xeq.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS_DIR)/tania_xeq.v
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS_DIR)/tania_xeq.spef
	$(call write_view,lef,,$(call flow_libs,SLOW),,$(VIEWS_DIR)/tania_xeq.lef)
	$(call write_view,sdc,slow,$(call flow_libs,SLOW),$(FLOW_SDC),$(VIEWS_DIR)/tania_xeq.sdc)
	$(call write_view,liberty,ss,$(call flow_libs,SLOW),$(VIEWS_DIR)/tania_xeq.model.sdc,$(VIEWS_DIR)/tania_xeq_ss.lib)
	$(call write_view,liberty,ff,$(call flow_libs,FAST),$(VIEWS_DIR)/tania_xeq.model.sdc,$(VIEWS_DIR)/tania_xeq_ff.lib)
	touch $@

# equivalence of the placed, scan-stitched netlist with the RTL
.PHONY: equiv
equiv: $(PLACE_DEF) $(SYNTH_NETLIST)
	tools/eqcheck_job.sh $(SYNTH_DIR)/files.f $(LANES) $(SYNTH_NETLIST) $(SYNTH_DIR)/stages \
	    $(FLOW_RESULTS)/3_place.v $(BUILD)/equiv/lanes$(LANES) $(THREADS)
