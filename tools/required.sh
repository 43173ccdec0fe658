#!/bin/sh
# Fails when an installed tool that the project needs is missing.
status=0
for command in signoff openroad verilator gatesyn laypnr eqcheck poppy yosys sby yosys-smtbmc yices-smt2; do
    if ! command -v "$command" > /dev/null; then
        echo "missing tool: $command"
        status=1
    fi
done
exit $status
