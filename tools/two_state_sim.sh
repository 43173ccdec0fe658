#!/bin/sh
# Two-state build of a bench in poppy, with Verilator's options: two_state_sim.sh OPTIONS FILES
exec poppy verilate "$@"
