# Release 2.3: release 2.2's function with the port registers held in reset until the lane's reset
# has acted (eco/reset_hold), and m0/m1_axis_tready at 365 ps, built anew from synthesis
# Release 2.1's targets over the release's own folder and sources: the frozen sources with release
# 1.1's and release 2.1's patches, the limit flags of release 2.2 as RTL and the reset repair, the
# grade's clock, constraints and locked limits, and sign-off by
# signoff/tania_xeq_1250mhz_release_2_3.toml. make r23-place runs make grade-place for the release,
# and so on for every grade-* target.

R23 := 1250mhz_release_2_3
R23_DIR := build/grade/$(R23)
R23_RESULTS := $(R23_DIR)/flow/results/asap7/tania_xeq/lanes$(LANES)
R23_PATCHES := $(ECO_PATCHES) $(sort $(wildcard grades/$(LP)/*.patch)) $(sort $(wildcard eco/limit_flags/*.patch)) \
    $(sort $(wildcard eco/reset_hold/*.patch)) $(sort $(wildcard grades/$(R23)/*.patch))
R23_DRC_SEEDS ?= 2 3 4 5
R23_MAKE = $(MAKE) --no-print-directory GRADE=$(R23) GRADE_RELEASE=2.3 GRADE_DRC_NAME=r23_drc \
    GRADE_PATCHES="$(R23_PATCHES)" GRADE_DRC_SEEDS="$(R23_DRC_SEEDS)" \
    GRADE_FLOORPLAN_HOOKS="flow/low_power_floorplan.tcl flow/operand_delay_branches.tcl" \
    GRADE_PLACE_HOOKS="flow/low_power_global_place.tcl flow/spare_cells.tcl flow/scan_enable_gates.tcl" \
    GRADE_CTS_HOOKS="flow/low_power_cts.tcl flow/clock_gate_groups.tcl" \
    GRADE_GRT_HOOKS=flow/low_power_global_route.tcl \
    GRADE_CHECKS="grade-check-layout grade-sram-clocks grade-own-checks grade-power-figures grade-handoff-checks grade-spare-cells"

r23-%:
	$(R23_MAKE) grade-$*
