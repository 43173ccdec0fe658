# Sequential equivalence proof of the low-power variant's operand delay against the released one

BUILD ?= build
OPERAND_DELAY_DIR := $(BUILD)/lp_rtl/operand_delay
OPERAND_DELAY_PATCHES := eco/sram_clock_gating/rtl.patch eco/sram_clock_gating/tb.patch \
    grades/1250mhz_low_power/operand_delay.patch
# the solver's own limit (900 s, in operand_delay.sby) and a minute more for reading the sources
OPERAND_DELAY_SECONDS := 960

# A passing line of the solver names k-induction; a counterexample from reset names its step.
OPERAND_DELAY_PASS := successful proof by k-induction
OPERAND_DELAY_COUNTEREXAMPLE := summary: +failed assertion operand_delay_miter\.[a-z_]+_equal at .* step [0-9]+$$

# one task of the proof in a folder of its own: $(call operand_delay_run,TASK)
# The released unit is renamed in the copy, and the solver's exit status goes to sby.status.
operand_delay_run = folder=$(OPERAND_DELAY_DIR)/$(1); rm -rf $$folder; mkdir -p $$folder/src; \
    cp $(OPERAND_DELAY_DIR)/sources/src/sim/ICGx2_ASAP7_75t_L.sv $(OPERAND_DELAY_DIR)/sources/src/rtl/xeq_clock_gate.sv \
        $(OPERAND_DELAY_DIR)/sources/src/rtl/xeq_operand_delay.sv $$folder/src/; \
    sed 's/^module xeq_operand_delay\b/module xeq_operand_delay_released/' rtl/xeq_operand_delay.sv \
        > $$folder/src/xeq_operand_delay_released.sv; \
    grep -q '^module xeq_operand_delay_released' $$folder/src/xeq_operand_delay_released.sv \
    || { echo "operand-delay-proof: the released unit was not renamed"; exit 1; }; \
    cp formal/operand_delay/miter.sv formal/operand_delay/operand_delay.sby $$folder/; \
    (cd $$folder && timeout $(OPERAND_DELAY_SECONDS) sby -f operand_delay.sby $(1) > sby.log 2>&1; echo $$? > sby.status)

.PHONY: operand-delay-sources operand-delay-proof operand-delay-proof-cases
operand-delay-sources:
	@mkdir -p $(OPERAND_DELAY_DIR)
	@python3 scripts/eco_sources.py --out $(OPERAND_DELAY_DIR)/sources $(OPERAND_DELAY_PATCHES) \
	    > $(OPERAND_DELAY_DIR)/sources.log \
	    || { cat $(OPERAND_DELAY_DIR)/sources.log; echo "operand-delay-proof: the variant's sources do not build"; exit 1; }

# five entries: proved for every cycle from reset
operand-delay-proof: operand-delay-sources
	@$(call operand_delay_run,entries5)
	@log=$(OPERAND_DELAY_DIR)/entries5/sby.log; \
	    grep 'summary: Elapsed clock time' $$log; \
	    test "$$(cat $(OPERAND_DELAY_DIR)/entries5/sby.status)" = 0 && grep -q 'DONE (PASS, rc=0)' $$log \
	    && grep -q '$(OPERAND_DELAY_PASS)' $$log \
	    || { tail -n 20 $$log; echo "operand-delay-proof: FAIL, five entries not proved, see $$log"; exit 1; }; \
	    echo "operand-delay-proof: PASS, five entries equal to the released unit from reset (k-induction)"

# four and six entries: each must fail with a counterexample from reset on an output
operand-delay-proof-cases: operand-delay-sources
	@($(call operand_delay_run,entries4)) & ($(call operand_delay_run,entries6)) & wait
	@status=0; \
	for task in entries4 entries6; do \
	    log=$(OPERAND_DELAY_DIR)/$$task/sby.log; \
	    grep 'summary: Elapsed clock time' $$log; \
	    if test "$$(cat $(OPERAND_DELAY_DIR)/$$task/sby.status)" = 2 && grep -q 'DONE (FAIL, rc=2)' $$log \
	        && grep -E -m 1 '$(OPERAND_DELAY_COUNTEREXAMPLE)' $$log \
	        && test -s $(OPERAND_DELAY_DIR)/$$task/operand_delay_$$task/engine_0/trace.vcd; then \
	        echo "$$task: failed as expected, with a counterexample"; \
	    else \
	        tail -n 20 $$log; echo "$$task: did not fail with a counterexample, see $$log"; status=1; \
	    fi; \
	done; \
	test $$status -eq 0 && echo "operand-delay-proof-cases: four and six entries each failed with a counterexample" \
	|| { echo "operand-delay-proof-cases: FAIL"; exit 1; }
