# Release 2.1: the 1.25 GHz grade's low-power variant
# Release 2.0's targets over the variant's folder, sources and flow settings: the frozen sources
# with release 1.1's patches and the variant's own under grades/1250mhz_low_power, the grade's
# clock, constraints and locked limits, and sign-off by signoff/tania_xeq_1250mhz_low_power.toml.
# make lp-place runs make grade-place for the variant, and so on for every grade-* target.

LP := 1250mhz_low_power
LP_DIR := build/grade/$(LP)
LP_RESULTS := $(LP_DIR)/flow/results/asap7/tania_xeq/lanes$(LANES)
# release 1.1's first fourteen seeds, then 33 more chosen from probes of seeds 1 to 80 on release
# 2.1's GDS by the windows they add (runs/grade_low_power.rst)
LP_DRC_SEEDS ?= 2 20 21 22 23 24 3 19 31 10 32 8 33 18 12 39 14 30 9 25 13 36 15 16 40 \
    35 26 6 4 28 34 53 49 55 56 65 71 41 43 51 59 61 66 67 68 72 73
LP_MAKE = $(MAKE) --no-print-directory GRADE=$(LP) GRADE_RELEASE=2.1 GRADE_DRC_NAME=lp_drc \
    GRADE_DRC_SEEDS="$(LP_DRC_SEEDS)" \
    GRADE_FLOORPLAN_HOOKS="flow/low_power_floorplan.tcl flow/operand_delay_branches.tcl" \
    GRADE_PLACE_HOOKS="flow/low_power_global_place.tcl flow/spare_cells.tcl" \
    GRADE_CTS_HOOKS="flow/low_power_cts.tcl flow/clock_gate_groups.tcl" \
    GRADE_GRT_HOOKS=flow/low_power_global_route.tcl \
    GRADE_CHECKS="grade-check-layout grade-sram-clocks grade-own-checks grade-power-figures grade-handoff-checks grade-spare-cells"

lp-%:
	$(LP_MAKE) grade-$*
