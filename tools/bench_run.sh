#!/bin/sh
# One four-state bench run in poppy: bench_run.sh FILE_LIST TOP PLUSARGS LOG
exec poppy sim -f "$1" --top "$2" --timescale 1ns/1ps --seed 1 $3 > "$4" 2>&1
