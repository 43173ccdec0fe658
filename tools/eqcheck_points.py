#!/usr/bin/env python3
"""Fail unless an eqcheck report found the two designs different at exactly the named points."""

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("points", nargs="+")
args = parser.parse_args()

try:
    report = json.load(open(args.report))
    comparison = report["comparison"]
    found = sorted(item["golden"] for item in comparison["differences"])
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"FAIL points: {args.report} unreadable ({error})")
    sys.exit(1)
if report.get("verdict") != "NOT-EQUIVALENT" or comparison.get("differences_truncated"):
    print(f"FAIL points: verdict {report.get('verdict')}, differences truncated {comparison.get('differences_truncated')}")
    sys.exit(1)
expected = sorted(args.points)
if found != expected:
    print(f"FAIL points: differences at {found}, expected {expected}")
    sys.exit(1)
print(f"PASS points: {comparison['compare_points_compared']} points compared, different at exactly {len(found)}: {', '.join(found)}")
