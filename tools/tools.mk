# Tool steps of the flow: synthesis (gatesyn), place and route (laypnr under OpenROAD-flow-scripts)
# and equivalence (eqcheck)

PNR_EXE := $(shell command -v laypnr)
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
    LANES=$(LANES) OPENROAD_EXE=$(PNR_EXE)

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

# equivalence of the placed, scan-stitched netlist with the RTL
.PHONY: equiv
equiv: $(PLACE_DEF) $(SYNTH_NETLIST)
	tools/eqcheck_job.sh $(SYNTH_DIR)/files.f $(LANES) $(SYNTH_NETLIST) $(SYNTH_DIR)/stages \
	    $(FLOW_RESULTS)/3_place.v $(BUILD)/equiv/lanes$(LANES) $(THREADS)
