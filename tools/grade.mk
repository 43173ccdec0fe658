# Tool steps of the 1.25 GHz grade on laypnr: endpoint slack of a saved stage, by class

# make grade-slack SLACK_STAGE=3_place: the worst setup slack of every endpoint within
# SLACK_MAX ps, one session at the slow corner, then by class
SLACK_STAGE ?= 3_place
SLACK_MAX ?= 60
SLACK_SPEF ?=
.PHONY: grade-slack
grade-slack: $(GRADE_DESIGN)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SLACK_LIBS="$(call flow_libs,SLOW)" \
	    SLACK_ODB=$(GRADE_RESULTS)/$(SLACK_STAGE).odb SLACK_SDC=$(GRADE_SDC) SLACK_RC=flow/set_rc.tcl \
	    SLACK_SPEF=$(SLACK_SPEF) SLACK_OUT=$(GRADE_DIR)/slack_$(SLACK_STAGE).txt SLACK_MAX=$(SLACK_MAX) \
	    $(PNR_EXE) -exit -no_init -threads $(THREADS) flow/stage_slack.tcl > $(GRADE_DIR)/slack_$(SLACK_STAGE).log 2>&1 \
	    || { tail -20 $(GRADE_DIR)/slack_$(SLACK_STAGE).log; exit 1; }
	@grep "stage slack" $(GRADE_DIR)/slack_$(SLACK_STAGE).log
	python3 scripts/class_slack.py $(GRADE_DIR)/slack_$(SLACK_STAGE).txt | tee $(GRADE_DIR)/class_slack_$(SLACK_STAGE).txt

# SRAM clocks of the grade's layout, one corner a session
.PHONY: grade-sram-clocks
grade-sram-clocks:
	@mkdir -p $(GRADE_DIR)/clocks
	REPORT_LIBS="$(call flow_libs,SLOW)" REPORT_ODB=$(GRADE_RESULTS)/6_final.odb REPORT_SPEF=$(GRADE_RESULTS)/6_final.spef \
	    REPORT_SDC=$(GRADE_SDC) REPORT_CORNER=ss $(PNR_EXE) -exit -no_init -threads $(THREADS) flow/sram_clock_report.tcl \
	    > $(GRADE_DIR)/clocks/ss.txt 2>&1 || (tail -20 $(GRADE_DIR)/clocks/ss.txt; exit 1)
	REPORT_LIBS="$(call flow_libs,FAST)" REPORT_ODB=$(GRADE_RESULTS)/6_final.odb REPORT_SPEF=$(GRADE_RESULTS)/6_final.spef \
	    REPORT_SDC=$(GRADE_SDC) REPORT_CORNER=ff $(PNR_EXE) -exit -no_init -threads $(THREADS) flow/sram_clock_report.tcl \
	    > $(GRADE_DIR)/clocks/ff.txt 2>&1 || (tail -20 $(GRADE_DIR)/clocks/ff.txt; exit 1)
	python3 scripts/grade_sram_clocks.py --reports $(GRADE_DIR)/clocks/ss.txt $(GRADE_DIR)/clocks/ff.txt

# clock tree by level, leaf and gate, and the hold cells by class, of the grade's final layout
# The release 1.x target runs OpenROAD, which cannot read laypnr's database; this one runs laypnr.
.PHONY: grade-clock-tree-report
grade-clock-tree-report:
	REPORT_ODB=$(GRADE_RESULTS)/6_final.odb REPORT_SDC=$(GRADE_RESULTS)/6_final.sdc \
	    $(PNR_EXE) -no_init -exit -threads $(THREADS) flow/clock_tree_report.tcl > $(GRADE_DIR)/clock_tree.txt 2>&1; \
	status=$$?; sed -n '/^Clock tree of/,$$p' $(GRADE_DIR)/clock_tree.txt | head -12; \
	sed -n '/^Totals/,$$p' $(GRADE_DIR)/clock_tree.txt | grep -v "^read \|^\[INFO"; exit $$status
