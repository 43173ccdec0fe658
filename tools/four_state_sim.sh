#!/bin/sh
# Four-state run of a bench in poppy: four_state_sim.sh FILE_LIST TOP LOG
set -eu
poppy sim -f "$1" --top "$2" -nospecify --threads 1 --build-threads 4 > "$3" 2>&1
