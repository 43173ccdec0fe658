#!/usr/bin/env python3
"""Standard-cell power of the idle and partial-load runs against the workload's, on one layout."""

import argparse
import json
import os
import re
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
GROUP = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s+[\d.]+%)?\s*$")
TOP = """`timescale 1ns/1ps
module power_top;
  tania_xeq_tb bench ();
  string activity;
  initial begin
    if ($value$plusargs("activity=%s", activity)) begin
      $dumpfile(activity);
      $dumpvars(0, bench.dut);
    end
  end
endmodule
"""


def design_activity(source, target, scope):
    """Copy of a SAIF file with only the design under the scope, its instance names escaped as in DEF.

    Verilator writes a second top instance for each package, which the timer's reader refuses, and
    writes escaped names without their escapes, so that a bracket in a flop's name would not match."""
    names = scope.split("/")
    header = []
    body = []
    path = []
    state = "header"
    with open(source) as handle:
        for line in handle:
            text = line.strip()
            if state == "header":
                if not text.startswith("(INSTANCE"):
                    header.append(line)
                    continue
                state = "tree"
            opening = text.count("(") - text.count("\\(") > text.count(")") - text.count("\\)")
            if state == "design":
                if text.startswith("(INSTANCE"):
                    name = re.sub(r"(?<!\\)([\[\]])", r"\\\1", text.split(None, 1)[1])
                    line = line[:len(line) - len(line.lstrip())] + f"(INSTANCE {name}\n"
                body.append(line)
                if opening:
                    depth += 1
                elif text == ")":
                    depth -= 1
                    if depth == 0:
                        break
                continue
            if text.startswith("(INSTANCE"):
                path.append(text.split(None, 1)[1])
                if path == names:
                    state = "design"
                    depth = 1
                    body.append(line)
            elif opening:
                path.append(None)
            elif text == ")":
                if not path:
                    break
                path.pop()
    if not body:
        raise RuntimeError(f"nothing under {scope} in {source}")
    with open(target, "w") as handle:
        handle.writelines(header)
        handle.writelines(body)
        handle.write(")\n")
    return len(body)


def run(command, log, environment=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode


def bench_activity(arguments, design, root, build):
    """Build the bench on the netlist and return {run: SAIF file}, or raise RuntimeError."""
    models = os.path.join(build, "cell_models.v")
    if subprocess.run([sys.executable, os.path.join(SCRIPTS, "cell_models.py"), "--liberty", *arguments.sim_liberty,
                       "--netlist", arguments.netlist, "--output", models]).returncode:
        raise RuntimeError("cell models could not be written")
    top = os.path.join(build, "power_top.sv")
    with open(top, "w") as handle:
        handle.write(TOP)
    bench = design["bench"]
    sources = [os.path.join(root, path) for path in bench["files"]]
    objects = os.path.join(build, "obj")
    command = [arguments.compiler, "--binary", "--timing", "--trace-saif", "--trace-underscore", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--timescale", bench.get("timescale", "1ns/1ps"),
               "--top-module", "power_top", "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
               "-Mdir", objects, *sources, top, models, os.path.abspath(arguments.netlist),
               *[os.path.abspath(path) for path in arguments.macro_models]]
    if run(command, os.path.join(build, "verilator.log")):
        raise RuntimeError(f"the bench did not build on the netlist, see {build}/verilator.log")

    period = arguments.period_ns or design["clocks"][0]["period_ns"]
    activity = {}
    for name, plusargs in (("workload", arguments.workload), ("idle", arguments.idle),
                           ("partial", arguments.partial)):
        saif = os.path.join(build, f"{name}.saif")
        log = os.path.join(build, f"{name}.log")
        status = run([os.path.join(objects, "Vpower_top"), *plusargs.split(), f"+activity={saif}",
                      f"+period_ns={period}"], log)
        with open(log) as handle:
            lines = [line.strip() for line in handle if line.strip() and not line.startswith("- ")]
        if status or not lines or lines[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
            raise RuntimeError(f"run {plusargs} did not end in BENCH PASS on the netlist, see {log}")
        activity[name] = os.path.join(build, f"{name}.design.saif")
        design_activity(saif, activity[name], arguments.scope)
    return activity


def power(arguments, activity, build, name):
    """Groups of report_power for one activity file, in watts."""
    environment = dict(os.environ)
    environment.update({
        "POWER_LEFS": " ".join(arguments.lef),
        "POWER_LIBERTY": " ".join(arguments.liberty),
        "POWER_DEF": os.path.abspath(arguments.def_path),
        "POWER_SDC": os.path.abspath(arguments.sdc),
        "POWER_SPEF": os.path.abspath(arguments.spef) if arguments.spef else "",
        "POWER_RC": os.path.abspath(arguments.rc),
        "POWER_SCOPE": arguments.scope.split("/")[-1],
        "POWER_ACTIVITY": activity,
        "PLATFORM_DIR": arguments.platform,
        "SIGNOFF_MODE": "func",
    })
    log = os.path.join(build, f"{name}.power.log")
    status = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(arguments.threads),
                  os.path.join(SCRIPTS, "stdcell_power.tcl")], log, environment)
    if status:
        raise RuntimeError(f"power of {name} failed, see {log}")
    groups = {}
    sources = {}
    inside = False
    parasitics = None
    with open(log) as handle:
        for line in handle:
            line = line.rstrip()
            if arguments.spef and "WARNING" in line and os.path.basename(arguments.spef) in line:
                raise RuntimeError(f"the parasitics do not match the layout: {line.strip()[:160]}")
            if line.startswith("POWER parasitics"):
                parasitics = line.split(" ", 2)[2]
            elif line == "POWER BEGIN":
                inside = True
            elif line == "POWER END":
                inside = False
            elif inside:
                match = GROUP.match(line)
                if match:
                    try:
                        groups[match.group(1)] = [float(value) for value in match.groups()[1:5]]
                    except ValueError:
                        raise RuntimeError(f"{name}: unparsed power line {line!r}")
                source = re.match(r"^(\w+)\s+(\d+)$", line)
                if source:
                    sources[source.group(1)] = int(source.group(2))
    pins = sum(sources.values())
    annotation = 100.0 * (pins - sources.get("unannotated", 0)) / pins if pins else None
    missing = {"Total", "Macro"} - set(groups)
    if missing or parasitics is None:
        raise RuntimeError(f"{name}: no {', '.join(sorted(missing)) or 'parasitics line'} in {log}")
    return groups, annotation, parasitics


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", help="extracted parasitics; estimated from placement without it")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--rc", required=True, help="layer RC script for the estimate")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="the power corner's Liberty")
    parser.add_argument("--sim-liberty", nargs="+", required=True, help="Liberty for the cell models")
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--compiler", required=True, help="the two-state simulator's build command, with Verilator's options")
    parser.add_argument("--period-ns", type=float, help="bench clock period, in place of the design description's")
    parser.add_argument("--workload", default="+test=workload")
    parser.add_argument("--idle", default="+test=idle")
    parser.add_argument("--partial", default="+test=partial")
    parser.add_argument("--scope", default="power_top/bench/dut", help="the design's instance in the bench")
    parser.add_argument("--idle-max", type=float, default=15.0)
    parser.add_argument("--partial-max", type=float, default=40.0)
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    # design.json names its files from the project's root, where make runs, wherever the file lies.
    root = os.getcwd()
    os.makedirs(arguments.build, exist_ok=True)
    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
        for path in [arguments.netlist, arguments.def_path, arguments.sdc] + ([arguments.spef] if arguments.spef else []):
            if not os.path.isfile(path):
                raise RuntimeError(f"missing {path}")
        activity = bench_activity(arguments, design, root, arguments.build)
        results = {name: power(arguments, saif, arguments.build, name) for name, saif in activity.items()}
    except (OSError, ValueError, KeyError, RuntimeError) as error:
        print(f"FAIL standard-cell power: {error}")
        return 1

    cells = {}
    for name, (groups, annotation, parasitics) in results.items():
        total = groups["Total"][3]
        macro = groups["Macro"][3]
        pad = groups.get("Pad", [0.0] * 4)[3]
        cells[name] = total - macro - pad
        coverage = f"{annotation:.1f}% of pins annotated" if annotation is not None else "annotation not reported"
        print(f"{name}: standard cells {1e3 * cells[name]:.3f} mW (total {1e3 * total:.3f}, macros "
              f"{1e3 * macro:.3f}), {coverage}")
    failed = False
    for name, (groups, annotation, parasitics) in results.items():
        if annotation is None or annotation < 95.0:
            print(f"{name}: activity covers too few pins")
            failed = True
    if cells["workload"] <= 0:
        print("FAIL standard-cell power: the workload draws no standard-cell power")
        return 1
    idle = 100.0 * cells["idle"] / cells["workload"]
    partial = 100.0 * cells["partial"] / cells["workload"]
    failed |= idle > arguments.idle_max or partial > arguments.partial_max
    figure = (f"{os.path.basename(arguments.netlist)}, idle {idle:.1f}% (limit {arguments.idle_max:.0f}%), partial {partial:.1f}% "
              f"(limit {arguments.partial_max:.0f}%) of the workload's {1e3 * cells['workload']:.3f} mW, "
              f"parasitics {results['workload'][2]}")
    print(f"{'FAIL' if failed else 'PASS'} standard-cell power: {figure}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
