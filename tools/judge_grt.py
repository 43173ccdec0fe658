#!/usr/bin/env python3
"""Judge a global route before detailed routing: no overflow, and setup within 1% of the period."""
import json
import re
import sys

metrics_path, log_path, period_ps = sys.argv[1], sys.argv[2], float(sys.argv[3])

with open(metrics_path) as metrics_file:
    metrics = json.load(metrics_file)
setup_ws = metrics.get("globalroute__timing__setup__ws")
if setup_ws is None:
    sys.exit(f"judge_grt: {metrics_path} has no setup slack")

# laypnr ends each incremental route with GRT-9010 if any edge is over its adjusted capacity. Edges
# that still have free tracks route in detail, the others are overflow.
with open(log_path) as log_file:
    capacity_lines = [line.strip() for line in log_file if "GRT-9010" in line]
last = capacity_lines[-1] if capacity_lines else ""
overflow = bool(last) and "all have free tracks" not in last

least = -0.01 * period_ps
print(f"judge_grt: setup WNS {setup_ws:.1f} ps (least {least:.1f}), "
      f"capacity: {last or 'no edge over its adjusted capacity'}")
if overflow or setup_ws < least:
    sys.exit("judge_grt: global route not fit for detailed routing")
