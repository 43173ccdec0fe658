# Bench assertion cases of the SRAM clock gating ECO: broken copies must fail, the patched one pass

BUILD ?= build
ECO_CASES := tests/cases/$(ECO)
ECO_CASES_DIR := $(BUILD)/eco/cases
ECO_CASE_NAMES := $(basename $(notdir $(wildcard $(ECO_CASES)/*.patch)))
ECO_CASE_PLUSARGS := +test=short +seed=3
ECO_CASE_SECONDS := 120
BENCH_RUN := tools/bench_run.sh
comma := ,

# A failure line of the macro clock checker names the checker instance.
CHECKER_FAILURE := u_macro_clock_checks:

# file list of a patched copy: its RTL, the kit cell and macro models, the bench, then the macro
# clock checks, which sign-off's bench list leaves out
# The snippet writes the list and prints the bench's top.
BENCH_LIST := import json, sys; design = json.load(open(sys.argv[1])); \
    open(sys.argv[2], "w").write("\n".join(design["files"] + sys.argv[4:] + design["bench"]["files"] + [sys.argv[3]]) + "\n"); \
    print(design["bench"]["top"])

# one bench run of a patched copy: $(call eco_case_run,COPY,FOLDER[,PLUSARGS])
# The simulator's exit status goes to FOLDER/run.status; a time-out leaves 124 there.
eco_case_run = rm -rf $(2); mkdir -p $(2); \
    top=$$(python3 -c '$(BENCH_LIST)' $(1)/design.json $(2)/files.f $(1)/src/tb/xeq_macro_clock_checks.sv $(1)/src/sim/*.sv) \
    || { echo "eco-assertion-cases: no file list for $(1)"; exit 1; }; \
    timeout $(ECO_CASE_SECONDS) $(BENCH_RUN) $(2)/files.f $$top "$(if $(3),$(3),$(ECO_CASE_PLUSARGS))" $(2)/run.log; \
    echo $$? > $(2)/run.status

# copy with the ECO's patches and one broken case: $(call eco_case_copy,NAME)
eco_case_copy = mkdir -p $(ECO_CASES_DIR); \
    python3 scripts/eco_sources.py --out $(ECO_CASES_DIR)/$(1) $(ECO_PATCHES) $(ECO_CASES)/$(1).patch \
    > $(ECO_CASES_DIR)/$(1).sources.log \
    || { cat $(ECO_CASES_DIR)/$(1).sources.log; echo "eco-assertion-cases: $(1) does not build"; exit 1; }

# A broken copy must fail its run with a checker failure, print every pattern of its .expected
# file, and show no checker failure that the file does not name. Its fault must land on one gate.
eco_case_judge = log=$(ECO_CASES_DIR)/$(1)/run/run.log; expected=$(ECO_CASES)/$(1).expected; \
    test -s $$expected || { echo "eco-assertion-cases: $$expected is missing or empty"; exit 1; }; \
    test "$$(cat $(ECO_CASES_DIR)/$(1)/run/run.status)" -ne 0 \
    || { echo "eco-assertion-cases: $(1) passed its run"; exit 1; }; \
    test "$$(grep -c '^FAULT ' $$log)" -eq 1 \
    || { echo "eco-assertion-cases: $(1) did not break exactly one gate, see $$log"; exit 1; }; \
    grep -q '$(CHECKER_FAILURE)' $$log \
    || { echo "eco-assertion-cases: $(1) failed without a checker failure, see $$log"; exit 1; }; \
    while read -r pattern; do \
        grep -E -m 1 -- "$$pattern" $$log | sed 's/^/$(1): /' | grep . \
        || { echo "eco-assertion-cases: $(1) did not print $$pattern, see $$log"; exit 1; }; \
    done < $$expected; \
    if grep '$(CHECKER_FAILURE)' $$log | grep -E -v -f $$expected | grep -m 1 .; then \
        echo "eco-assertion-cases: $(1) failed a check that it should not, see $$log"; exit 1; \
    fi; \
    echo "$(1): failed as expected (checker failures: $$(grep -c '$(CHECKER_FAILURE)' $$log))"

.PHONY: eco-assertion-cases
eco-assertion-cases: $(ECO_DESIGN)
	@test -n "$(ECO_CASE_NAMES)" || { echo "eco-assertion-cases: no cases in $(ECO_CASES)"; exit 1; }

	@$(call eco_case_run,$(ECO_DIR),$(ECO_CASES_DIR)/unbroken); \
	    log=$(ECO_CASES_DIR)/unbroken/run.log; \
	    test "$$(cat $(ECO_CASES_DIR)/unbroken/run.status)" -eq 0 && test "$$(tail -n 1 $$log)" = "BENCH PASS" \
	    && ! grep -q '$(CHECKER_FAILURE)' $$log \
	    || { echo "eco-assertion-cases: the patched copy did not pass, see $$log"; exit 1; }; \
	    echo "unbroken: $$(grep -m 1 ' cycles$$' $$log), $$(tail -n 1 $$log), no checker failure"

	@$(foreach name,$(ECO_CASE_NAMES),$(call eco_case_copy,$(name)); \
	    $(call eco_case_run,$(ECO_CASES_DIR)/$(name),$(ECO_CASES_DIR)/$(name)/run); \
	    $(call eco_case_judge,$(name));)

	@echo "eco-assertion-cases: the patched copy passed and every broken copy failed as expected"

# every bench run of the patched copy with the macro clock checks, four at a time
ECO_BENCH_DIR := $(BUILD)/eco/bench_checks
ECO_BENCH_RUNS := $(shell python3 -c 'import json, sys; print(" ".join(arg.replace(" ", ",") for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' design.json)

.PHONY: eco-bench-checks
eco-bench-checks: $(ECO_DESIGN)
	@test -n "$(ECO_BENCH_RUNS)" || { echo "eco-bench-checks: no bench runs"; exit 1; }
	@rm -rf $(ECO_BENCH_DIR)
	@echo $(ECO_BENCH_RUNS) | tr ' ' '\n' | xargs -P 4 -I {} $(MAKE) --no-print-directory eco-bench-run ECO_BENCH_RUN={}
	@status=0; \
	for run in $(ECO_BENCH_RUNS); do \
	    folder=$(ECO_BENCH_DIR)/$$(echo $$run | tr -c 'a-z0-9\n' '_'); log=$$folder/run.log; \
	    if test "$$(cat $$folder/run.status 2>/dev/null)" = 0 && test "$$(tail -n 1 $$log)" = "BENCH PASS" \
	        && ! grep -q '$(CHECKER_FAILURE)' $$log; then \
	        echo "PASS $$run"; \
	    else \
	        echo "FAIL $$run, see $$log"; status=1; \
	    fi; \
	done; \
	test $$status -eq 0 && echo "eco-bench-checks: every bench run passed with the macro clock checks" \
	|| { echo "eco-bench-checks: a run failed"; exit 1; }

.PHONY: eco-bench-run
eco-bench-run:
	@$(call eco_case_run,$(ECO_DIR),$(ECO_BENCH_DIR)/$(shell echo $(ECO_BENCH_RUN) | tr -c 'a-z0-9\n' '_'),$(subst $(comma), ,$(ECO_BENCH_RUN)))
