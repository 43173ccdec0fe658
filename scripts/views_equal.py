#!/usr/bin/env python3
"""Compare rebuilt hand-off views with the committed copies, byte for byte."""

import argparse
import filecmp
import sys
from pathlib import Path

VIEWS = ["tania_xeq.lef", "tania_xeq_ss.lib", "tania_xeq_ff.lib"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--built", required=True, type=Path)
    parser.add_argument("--committed", required=True, type=Path)
    args = parser.parse_args()

    failed = 0
    for view in VIEWS:
        built = args.built / view
        committed = args.committed / view
        missing = [str(path) for path in (built, committed) if not path.is_file()]
        if missing:
            print(f"FAIL views: {' and '.join(missing)} missing")
            failed += 1
        elif filecmp.cmp(built, committed, shallow=False):
            print(f"PASS views: {built} equals {committed}")
        else:
            print(f"FAIL views: {built} differs from {committed}")
            failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
