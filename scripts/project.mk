# Gate on the placed stage, layout pictures, and the checks of every landing

.PHONY: place-gate ci print-place-def
place-gate: $(PLACE_DEF)
	PLACED_DEF=$(PLACE_DEF) SDC=$(FLOW_SDC) openroad -no_init -exit flow/check_placed.tcl \
	    > $(FLOW_RESULTS)/place_gate.log 2>&1; \
	status=$$?; grep -E '^(FAIL|placement gate)' $(FLOW_RESULTS)/place_gate.log; exit $$status

print-place-def:
	@echo $(PLACE_DEF)

ci:
	scripts/ci.sh

# layout pictures (committed under doc/pictures)
.PHONY: picture-placed
picture-placed: $(PLACE_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACE_DEF) PICTURE_RESOLUTION=0.25 \
	    PICTURE_PNG=$(abspath doc/pictures/placed.png) openroad -no_init -exit flow/picture.tcl \
	    > $(FLOW_RESULTS)/picture_placed.log 2>&1

PICTURE_FINAL_PNG ?= doc/pictures/final.png
.PHONY: picture-final
picture-final: $(FINAL_GDS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_RESULTS)/6_final.def PICTURE_RESOLUTION=0.25 \
	    PICTURE_PNG=$(abspath $(PICTURE_FINAL_PNG)) openroad -no_init -exit flow/picture.tcl \
	    > $(FLOW_RESULTS)/picture_final.log 2>&1

# clock tree by level, leaf and gate, and the hold cells by path class, of the final layout
.PHONY: clock-tree-report
clock-tree-report: $(FINAL_GDS)
	REPORT_ODB=$(FLOW_RESULTS)/6_final.odb REPORT_SDC=$(FLOW_RESULTS)/6_final.sdc \
	    openroad -no_init -exit -threads $(THREADS) flow/clock_tree_report.tcl > $(FLOW_RESULTS)/clock_tree.txt 2>&1; \
	status=$$?; sed -n '/^Clock tree of/,$$p' $(FLOW_RESULTS)/clock_tree.txt | head -40; exit $$status
