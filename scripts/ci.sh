#!/usr/bin/env bash
# Checks of every landing. Each step runs even when an earlier one failed, and
# the last line counts them.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
        tail -3 "build/ci/$name.log"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -40 "build/ci/$name.log"
    fi
}

# sources, bench, coverage and mutants
step function signoff run signoff/tania_xeq.toml --only lock,design,bench,coverage,mutants \
    -j 4 --out build/signoff/ci-function

# release 1.1: the patched sources, their bench, coverage and mutants, the macro clock checks in
# every bench run, and those checks and the SRAM clock comparison on their bad inputs
step eco-sources make eco-sources
step eco-function signoff run signoff/tania_xeq_sram_clock_gating.toml --only lock,design,bench,coverage,mutants \
    -j 4 --out build/signoff/ci-eco-function
step eco-bench-checks make eco-bench-checks
step eco-assertion-cases make eco-assertion-cases
step sram-clocks-cases make sram-clocks-cases

# synthesis, floorplan and placement, then the gate on the placed stage
step flow make place
step place-gate make place-gate

# floorplan and scan targets, and the check itself on its bad case
step layout make check-layout
step layout-cases make check-layout-cases

# the hand-off checks on their bad cases (the views themselves come only from routing)
step liberty-cases make check-liberty-cases

# the DRC window coverage script on its made-up die and bad inputs
step drc-windows-cases make drc-windows-cases

# placed netlist against the RTL
step equivalence make equiv

# constraints and taps of the placed design
step early signoff run signoff/tania_xeq.toml --early "$(make -s print-place-def)" \
    --out build/signoff/ci-early

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
