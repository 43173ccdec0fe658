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

# A step started in the background; finish_steps waits for them and reports each in order.
background=()
start_step() {
    local name=$1
    shift
    echo "=== $name (in the background): $*"
    ( start=$SECONDS; "$@" > "build/ci/$name.log" 2>&1; echo "$? $((SECONDS - start))" > "build/ci/$name.status" ) &
    background+=("$name")
}

finish_steps() {
    wait
    local name status seconds
    for name in "${background[@]}"; do
        read -r status seconds < "build/ci/$name.status" || status=1
        if [ "$status" = 0 ]; then
            passed=$((passed + 1))
            echo "PASS $name (${seconds} s)"
            tail -3 "build/ci/$name.log"
        else
            failed=$((failed + 1))
            failures+=("$name")
            echo "FAIL $name (${seconds:-?} s)"
            tail -40 "build/ci/$name.log"
        fi
    done
    background=()
}

# sources, bench, coverage and mutants of the frozen RTL and of releases 1.2 and 2.3, side by side
step r12-sources make r12-sources
step r23-sources make r23-sources
start_step function signoff run signoff/tania_xeq.toml --only lock,design,bench,coverage,mutants \
    -j 4 --out build/signoff/ci-function
start_step r12-function signoff run signoff/tania_xeq_reset_hold.toml --only lock,design,bench,coverage,mutants \
    -j 4 --out build/signoff/ci-r12-function
start_step r23-function signoff run signoff/tania_xeq_1250mhz_release_2_3.toml --only lock,design,bench,coverage,mutants \
    -j 4 --out build/signoff/ci-r23-function
finish_steps

# releases 1.2 and 2.3: the macro clock checks in every bench run, and those checks, the SRAM
# clock comparison and the grade's SRAM clock and pin checks on their bad inputs
step r12-bench-checks make r12-bench-checks
step r23-bench-checks make r23-bench-checks
step eco-assertion-cases make eco-assertion-cases
step sram-clocks-cases make sram-clocks-cases

# the variant's operand delay proved equal to the released one, and four and six entries failing
# that proof, beside synthesis and placement
# (one step, since both write the variant's sources in the same folder)
start_step operand-delay-proof make -j 2 operand-delay-proof operand-delay-proof-cases

# synthesis, floorplan and placement, then the gate on the placed stage
step flow make place
step place-gate make place-gate

# floorplan and scan targets, and the check itself on its bad case
step layout make check-layout
step layout-cases make check-layout-cases
step grade-layout-cases make grade-check-layout-cases
step grade-cases make grade-cases

# the hand-off checks on their bad cases (the views themselves come only from routing)
step liberty-cases make check-liberty-cases

# the DRC window coverage script on its made-up die and bad inputs
step drc-windows-cases make drc-windows-cases
step eco-windows-cases make eco-windows-cases
step eco-drc-all-coverage-cases make eco-drc-all-coverage-cases

# release 1.2's netlist script on its made-up netlist and bad edits
step r12-netlist-cases make r12-netlist-cases

# the spare cell, power breakdown and hold cause scripts on their bad inputs
step spare-cells-cases make spare-cells-cases
step power-breakdown-cases make power-breakdown-cases
step hold-causes-cases make hold-causes-cases

# placed netlist against the RTL
step equivalence make equiv

# constraints and taps of the placed design
step early signoff run signoff/tania_xeq.toml --early "$(make -s print-place-def)" \
    --out build/signoff/ci-early

finish_steps

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
