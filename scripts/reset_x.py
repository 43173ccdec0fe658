#!/usr/bin/env python3
"""Four-state reset check: no control output of the top is unknown once the reset has acted."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
SIGNALS = ["s0_axis_tready", "s1_axis_tready", "m0_axis_tvalid", "m1_axis_tvalid", "m0_axis_tuser",
           "m1_axis_tuser", "m0_axis_tlast", "m1_axis_tlast"]
LINE = re.compile(r"^RESET_X (\d+) ([01xz]) " + " ".join([r"([01xzXZ]+)"] * len(SIGNALS)) + r"$")


def simulate(label, files, simulator, build):
    """Run the bench on one design, return (failures, figure) or raise RuntimeError."""
    folder = os.path.join(build, label)
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    log = os.path.join(folder, "sim.log")
    status = subprocess.run([simulator, file_list, "reset_x_tb", log]).returncode
    if status:
        raise RuntimeError(f"{label}: the simulator exited with {status}, see {log}")

    unknown = {}
    rows = 0
    ready_cycle = None
    done = False
    with open(log) as handle:
        for line in handle:
            line = line.strip()
            if not line.startswith("RESET_X"):
                continue
            if line == "RESET_X DONE":
                done = True
                continue
            match = LINE.match(line)
            if not match:
                raise RuntimeError(f"{label}: unparsed line {line!r}")
            rows += 1
            cycle = int(match.group(1))
            values = dict(zip(SIGNALS, match.groups()[2:]))
            for signal, value in values.items():
                if re.search(r"[xzXZ]", value):
                    unknown.setdefault(signal, []).append(cycle)
            if ready_cycle is None and match.group(2) == "1" and values["s0_axis_tready"] == "1" \
                    and values["s1_axis_tready"] == "1":
                ready_cycle = cycle
    if not done or rows == 0:
        raise RuntimeError(f"{label}: the run did not finish, see {log}")
    failures = [f"{signal} unknown in {len(cycles)} of {rows} cycles (first {cycles[0]}, last {cycles[-1]})"
                for signal, cycles in unknown.items()]
    ready = f"inputs ready at cycle {ready_cycle}" if ready_cycle is not None else "inputs never ready"
    return failures, f"{rows} cycles, {ready}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--netlist", help="synthesized netlist, run besides the RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True, help="command: FILE_LIST TOP LOG")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL before the run")
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()

    # design.json names its files from the project's root, where make runs, wherever the file lies.
    root = os.getcwd()
    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL reset X: {error}")
        return 1
    rtl = [os.path.join(root, path) for path in design["files"]]
    os.makedirs(arguments.build, exist_ok=True)

    # RTL copy with the patch
    if arguments.patch:
        copy = os.path.join(arguments.build, "patched")
        shutil.rmtree(copy, ignore_errors=True)
        for path in design["files"]:
            os.makedirs(os.path.dirname(os.path.join(copy, path)), exist_ok=True)
            shutil.copy(os.path.join(root, path), os.path.join(copy, path))
        status = subprocess.run(["patch", "-p1", "-d", copy, "-i", os.path.abspath(arguments.patch)],
                                stdout=subprocess.DEVNULL).returncode
        if status:
            print(f"FAIL reset X: {arguments.patch} does not apply")
            return 1
        rtl = [os.path.join(copy, path) for path in design["files"]]

    # cell models: the clock gate for the RTL, every cell for the netlist
    models_rtl = os.path.join(arguments.build, "cells_rtl.v")
    command = [sys.executable, os.path.join(SCRIPTS, "cell_models.py"), "--four-state", "--liberty",
               *arguments.liberty]
    if subprocess.run(command + ["--cells", "ICGx2_ASAP7_75t_L", "--output", models_rtl]).returncode:
        print("FAIL reset X: cell models could not be written")
        return 1
    runs = [("rtl", rtl + [models_rtl])]
    if arguments.netlist:
        models_netlist = os.path.join(arguments.build, "cells_netlist.v")
        if subprocess.run(command + ["--netlist", arguments.netlist, "--output", models_netlist]).returncode:
            print("FAIL reset X: cell models could not be written")
            return 1
        runs.append(("netlist", [arguments.netlist, models_netlist]))

    failed = False
    figures = []
    bench = os.path.join(SCRIPTS, "reset_x_tb.sv")
    for label, files in runs:
        try:
            failures, figure = simulate(label, [bench] + files + arguments.macro_models, arguments.simulator,
                                        arguments.build)
        except (OSError, RuntimeError) as error:
            print(f"FAIL reset X: {error}")
            return 1
        for failure in failures:
            print(f"{label}: {failure}")
        failed |= bool(failures)
        figures.append(f"{label} {'clean' if not failures else 'unknown outputs'} ({figure})")

    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} reset X: {'; '.join(figures)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
