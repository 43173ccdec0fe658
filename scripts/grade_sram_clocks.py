#!/usr/bin/env python3
"""Each SRAM's clock in one layout at SS and FF: arrival from the register mean, slew, the cell that
drives it, input hold and the enable setup of its clock gate. Fails unless every SRAM is clocked by
a clock gate, every SRAM input meets hold and every gate enable meets setup."""

import argparse
import sys

from eco_clock_reports import read_report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", nargs=2, required=True, metavar=("SS", "FF"))
    args = parser.parse_args()

    failures = []
    for corner, path in zip(("SS", "FF"), args.reports):
        report = read_report(path)
        registers = report["registers"]
        print(f"{corner} registers: {registers['count']}, insertion {registers['min']:.1f} to {registers['max']:.1f} ps, "
              f"mean {registers['mean']:.1f}, skew {registers['skew']:.1f} ps")
        for macro in sorted(report["arrival"]):
            wrapper = macro.rsplit(".u_macro", 1)[0]
            enables = {pin: slack for pin, slack in report["setup"].items()
                       if pin.startswith(wrapper + ".") and pin.endswith("/ENA")}
            slew, driver = report["slew"][macro]
            hold = report["hold"][macro][0]
            enable_text = ", ".join(f"{slack:.1f}" for slack in enables.values()) or "none"
            print(f"{corner} {macro}: arrival {report['arrival'][macro]:.1f} ps "
                  f"({report['arrival'][macro] - registers['mean']:+.1f} from the mean), slew {slew:.1f} ps from {driver}, "
                  f"input hold {hold:.1f} ps, gate enable setup {enable_text} ps")
            if not driver.startswith("ICG") or len(enables) != 1:
                failures.append(f"{corner} {macro} is clocked by {driver}, not by a clock gate of its own")
            if hold < 0:
                failures.append(f"{corner} {macro} input hold {hold:.1f} ps")
            for pin, slack in enables.items():
                if slack < 0:
                    failures.append(f"{corner} {pin} setup {slack:.1f} ps")
    if failures:
        print(f"FAIL SRAM clocks: {'; '.join(failures)}")
        sys.exit(1)
    print("PASS SRAM clocks: every SRAM behind its own clock gate, input hold and gate enable setup met at SS and FF")


if __name__ == "__main__":
    main()
