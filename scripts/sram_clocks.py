#!/usr/bin/env python3
"""Compare each SRAM's clock, slew, input hold and enable setup between two layouts."""

import argparse
import sys

from eco_clock_reports import read_report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", nargs=2, required=True, metavar=("SS", "FF"))
    parser.add_argument("--eco", nargs=2, required=True, metavar=("SS", "FF"))
    parser.add_argument("--limit", type=float, required=True, help="largest arrival shift, ps")
    args = parser.parse_args()

    failures = []
    for corner, before_path, after_path in zip(("SS", "FF"), args.release, args.eco):
        before = read_report(before_path)
        after = read_report(after_path)
        if set(before["arrival"]) != set(after["arrival"]):
            print(f"FAIL SRAM clocks: the two {corner} reports name different SRAMs")
            sys.exit(1)
        print(f"{corner} registers: mean {before['registers']['mean']:.1f} -> {after['registers']['mean']:.1f} ps, "
              f"skew {before['registers']['skew']:.1f} -> {after['registers']['skew']:.1f} ps")
        for macro in sorted(before["arrival"]):
            shift = after["arrival"][macro] - before["arrival"][macro]
            enables = [f"{pin.split('/')[-1]} {slack:.1f}" for pin, slack in after["setup"].items()
                       if pin.startswith(macro.rsplit(".u_macro", 1)[0]) and not pin.endswith("/ce_in")]
            print(f"{corner} {macro}: arrival {before['arrival'][macro]:.1f} -> {after['arrival'][macro]:.1f} ps "
                  f"({shift:+.1f}), slew {before['slew'][macro][0]:.1f} -> {after['slew'][macro][0]:.1f} ps "
                  f"({after['slew'][macro][1]}), input hold {before['hold'][macro][0]:.1f} -> "
                  f"{after['hold'][macro][0]:.1f} ps, gate enable setup {', '.join(enables) or 'none'}")
            if abs(shift) > args.limit:
                failures.append(f"{corner} {macro} moved {shift:+.1f} ps")
            if after["hold"][macro][0] < 0:
                failures.append(f"{corner} {macro} input hold {after['hold'][macro][0]:.1f} ps")

    if failures:
        print(f"FAIL SRAM clocks: {'; '.join(failures)} (limit {args.limit} ps)")
        sys.exit(1)
    print(f"PASS SRAM clocks: every SRAM within {args.limit} ps of its own arrival at SS and FF, input hold met")


if __name__ == "__main__":
    main()
