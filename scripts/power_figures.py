#!/usr/bin/env python3
"""Power figures of the final layout for each bench load, for one block and for the chip's blocks."""

import argparse
import concurrent.futures
import gzip
import json
import os
import re
import subprocess
import sys
import tomllib

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
GROUP = re.compile(r"^(" + "|".join(GROUPS) + r")\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s+[\d.]+%)?\s*$")
NUMBER = r"([0-9.]+(?:e[+-]?\d+)?)"
INSTANCE = re.compile(r"^\s*" + r"\s+".join([NUMBER] * 4) + r"\s+(\S+)\s*$")
UNITS_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


class Failure(Exception):
    pass


def window_ns(path, netlist):
    """Length of the run that a SAIF file covers, after checking that it can stand for the netlist."""
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    if os.path.getsize(path) == 0:
        raise Failure(f"activity {path} is empty")
    if os.path.getmtime(path) < os.path.getmtime(netlist):
        raise Failure(f"activity {path} is older than {netlist}")
    header = ""
    nets = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if len(header) < 4096:
                header += line
            if "(NET" in line:
                nets = True
                break
    duration = re.search(r"\(DURATION\s+([0-9.eE+]+)\s*\)", header)
    timescale = re.search(r"\(TIMESCALE\s+(1|10|100)\s*(fs|ps|ns|us)\s*\)", header)
    if not nets:
        raise Failure(f"activity {path} holds no nets")
    if not duration or not timescale:
        raise Failure(f"activity {path} has no DURATION or TIMESCALE")
    length = float(duration.group(1)) * int(timescale.group(1)) * UNITS_NS[timescale.group(2)]
    if length <= 0:
        raise Failure(f"activity {path} covers no time")
    return length


def corner(liberty):
    """Process, voltage and temperature named in the first standard-cell Liberty file."""
    opener = gzip.open if liberty.endswith(".gz") else open
    found = {}
    with opener(liberty, "rt") as handle:
        for line in handle:
            match = re.match(r"\s*nom_(process|voltage|temperature)\s*:\s*([0-9.eE+-]+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if len(found) == 3 or line.lstrip().startswith("cell"):
                break
    if len(found) < 3:
        raise Failure(f"no nominal voltage and temperature in {liberty}")
    name = os.path.basename(liberty)
    label = next((part for part in ("TT", "SS", "FF") if f"_{part}_" in name), "?")
    return f"{label}, {found['voltage']:g} V, {found['temperature']:g} C"


def timer(arguments, load, activity):
    """Run the timer on one load and return its parsed report, or raise Failure."""
    log = os.path.join(arguments.build, f"{load}.log")
    unannotated = os.path.join(arguments.build, f"{load}.unannotated.txt")
    environment = dict(os.environ)
    environment.update({
        "POWER_LIBERTY": " ".join(os.path.abspath(path) for path in arguments.liberty),
        "POWER_LEFS": " ".join(os.path.abspath(path) for path in arguments.lef),
        "POWER_DEF": os.path.abspath(arguments.def_path),
        "POWER_SDC": os.path.abspath(arguments.sdc),
        "POWER_SPEF": os.path.abspath(arguments.spef),
        "POWER_ACTIVITY": os.path.abspath(activity),
        "POWER_SCOPE": arguments.scope,
        "POWER_MACROS": " ".join(arguments.macro_cells),
        "POWER_UNANNOTATED": os.path.abspath(unannotated),
        "POWER_UNEXTRACTED": os.path.abspath(os.path.join(arguments.build, f"{load}.unextracted.txt")),
        "SIGNOFF_MODE": "func",
    })
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1",
               os.path.join(SCRIPTS, "power_figures.tcl")]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        raise Failure(f"{load}: the timer ran out of time ({arguments.timeout} s), see {log}")
    except OSError as error:
        raise Failure(f"{load}: the timer did not start: {error}")
    if status:
        raise Failure(f"{load}: the timer failed, see {log}")

    report = {"groups": {}, "macros": {}, "duty": {}, "pins": {}, "parasitics": None, "log": log,
              "unannotated": unannotated}
    section = None
    done = False
    spef = os.path.basename(arguments.spef)
    with open(log, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if ("WARNING" in line or "Error" in line) and spef in line:
                raise Failure(f"{load}: the parasitics do not match the layout: {line.strip()[:160]}")
            if line.startswith("Error"):
                raise Failure(f"{load}: {line.strip()[:160]}, see {log}")
            if line.endswith(" BEGIN") and line.split()[0] in ("POWER", "MACROS"):
                section = line.split()[0]
                continue
            if line.endswith(" END"):
                section = None
                continue
            if section == "POWER":
                match = GROUP.match(line)
                if match:
                    try:
                        report["groups"][match.group(1)] = [float(value) for value in match.groups()[1:5]]
                    except ValueError:
                        raise Failure(f"{load}: unparsed power line {line!r}")
            elif section == "MACROS":
                match = INSTANCE.match(line)
                if match:
                    report["macros"][match.group(5)] = [float(value) for value in match.groups()[:4]]
            elif line.startswith("PARASITICS "):
                report["parasitics"] = [int(value) for value in line.split()[1:3]]
            elif line.startswith("MACRO "):
                cell, enable, write, name = line.split(None, 4)[1:]
                report["duty"][name] = (cell, float(enable), float(write))
            elif line.startswith("PINS "):
                report["pins"][line.split()[1]] = int(line.split()[2])
            elif line.startswith("NOLIB "):
                raise Failure(f"{load}: no Liberty model for {line.split(None, 1)[1]}")
            elif line == "POWER DONE":
                done = True
    if not done:
        raise Failure(f"{load}: the timer stopped early, see {log}")
    for group in GROUPS:
        if group not in report["groups"]:
            raise Failure(f"{load}: the power report lacks the {group} group, see {log}")
    if report["parasitics"] is None:
        raise Failure(f"{load}: no parasitic annotation report in {log}")
    if report["parasitics"][1] > arguments.unextracted_max:
        raise Failure(f"{load}: {report['parasitics'][1]} loaded nets without extracted parasitics "
                      f"(at most {arguments.unextracted_max}), see {log}")
    pins = sum(report["pins"].values())
    simulated = report["pins"].get("saif", 0) + report["pins"].get("clock", 0)
    report["annotated"] = 100.0 * simulated / pins if pins else 0.0
    if report["annotated"] < arguments.annotated_min:
        raise Failure(f"{load}: {report['annotated']:.1f}% of {pins} pins have activity from the run, "
                      f"at least {arguments.annotated_min:g}% needed, see {unannotated}")
    report["total_pins"] = pins

    if not report["duty"]:
        raise Failure(f"{load}: no instance of {', '.join(arguments.macro_cells)} in the layout")
    if set(report["duty"]) != set(report["macros"]):
        raise Failure(f"{load}: the macros' power report does not list every macro, see {log}")
    macro_sum = sum(values[3] for values in report["macros"].values())
    if abs(macro_sum - report["groups"]["Macro"][3]) > 1e-3 * max(macro_sum, 1e-9):
        raise Failure(f"{load}: the macros add up to {1e3 * macro_sum:.3f} mW, their group to "
                      f"{1e3 * report['groups']['Macro'][3]:.3f} mW")
    return report


def milliwatts(values):
    return [1e3 * value for value in values]


def figures(report):
    """Block figures in mW: the Macro group, the rest as standard cells and the Clock group."""
    groups = {name: milliwatts(values) for name, values in report["groups"].items()}
    cells = [total - macro for total, macro in zip(groups["Total"], groups["Macro"])]
    return {"total": groups["Total"][3], "macros": groups["Macro"][3], "cells": cells,
            "clock": groups["Clock"][3], "sequential": groups["Sequential"][3],
            "combinational": groups["Combinational"][3], "pad": groups["Pad"][3]}


def write_text(path, arguments, loads, results, assumed, corner_name):
    lines = [
        "Tania-XEQ power figures, written by scripts/power_figures.py",
        "",
        f"Layout       {arguments.def_path}",
        f"Parasitics   {arguments.spef}",
        f"Corner       {corner_name}, the kit's typical Liberty; the SRAM macros have typical models only",
        "Groups       report_power groups. Standard cells are Sequential + Combinational + Clock (+ Pad, "
        "none here),",
        "             clock is the Clock group (cells driving the clock network: tree buffers, clock gates,",
        "             SRAM clock buffers; the flops' clock-pin power is in Sequential), macros the Macro group.",
        "Estimates    figures marked * include the SRAM macros and rest on their typical-only models.",
        f"Activity     SAIF of each bench run on the final netlist, zero-delay, from time 0 to the end of the "
        f"run; pins",
        f"             with activity from the run or from the clock itself must be at least "
        f"{arguments.annotated_min:g}%.",
        "",
        "One block, mW",
        f"{'load':8} {'run':14} {'window ns':>10} {'total*':>8} {'macros*':>8} {'cells':>8} {'clock':>7} "
        f"{'sequent':>8} {'combin':>8} {'internal':>9} {'switching':>9} {'leakage':>8} {'pins with activity':>20}",
    ]
    for load, run, activity in loads:
        result = results[load]
        block = result["figures"]
        report = result["report"]
        lines.append(
            f"{load:8} {run:14} {result['window']:10.1f} {block['total']:8.3f} {block['macros']:8.3f} "
            f"{block['cells'][3]:8.3f} {block['clock']:7.3f} {block['sequential']:8.3f} "
            f"{block['combinational']:8.3f} {block['cells'][0]:9.3f} {block['cells'][1]:9.3f} "
            f"{block['cells'][2]:8.3f} {report['annotated']:10.2f}% of {report['total_pins']}")
    lines += ["", "Activity files"]
    for load, run, activity in loads:
        lines.append(f"{load:8} {activity}")
    drivers, unextracted = results[loads[0][0]]["report"]["parasitics"]
    lines += ["", f"Parasitics: {drivers} drivers have no extracted net, {unextracted} of them with a load."]
    lines += ["Pins without activity from the run are listed in " +
              ", ".join(results[load]["report"]["unannotated"] for load, run, activity in loads) + "."]

    lines += ["", f"{arguments.blocks} blocks, mW (each block at the same load, chip wiring left out)",
              f"{'load':8} {'total*':>9} {'macros*':>9} {'cells':>9} {'clock':>8} {'internal':>9} "
              f"{'switching':>9} {'leakage':>8}"]
    for load, run, activity in loads:
        block = results[load]["figures"]
        scale = arguments.blocks
        lines.append(
            f"{load:8} {scale * block['total']:9.3f} {scale * block['macros']:9.3f} {scale * block['cells'][3]:9.3f} "
            f"{scale * block['clock']:8.3f} {scale * block['cells'][0]:9.3f} {scale * block['cells'][1]:9.3f} "
            f"{scale * block['cells'][2]:8.3f}")

    lines += ["", "SRAM macros, mW (estimates; ce_in and we_in are the share of the window each pin is high)",
              f"{'load':8} {'cell':16} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>7} "
              f"{'assumed':>8} {'ratio':>6} {'ce_in':>6} {'we_in':>6}  instance"]
    for load, run, activity in loads:
        report = results[load]["report"]
        for name in sorted(report["macros"]):
            cell, enable, write = report["duty"][name]
            power = milliwatts(report["macros"][name])
            lines.append(
                f"{load:8} {cell:16} {power[0]:9.3f} {power[1]:9.3f} {power[2]:8.3f} {power[3]:7.3f} "
                f"{assumed[cell]:8.2f} {power[3] / assumed[cell]:6.2f} {enable:6.3f} {write:6.3f}  {name}")
        model = sum(1e3 * values[3] for values in report["macros"].values())
        total = sum(assumed[report["duty"][name][0]] for name in report["macros"])
        lines.append(f"{load:8} {'all':16} {'':9} {'':9} {'':8} {model:7.3f} {total:8.2f} {model / total:6.2f}")
    lines += ["", "The read-data outputs of the macros and the pins they drive carry no activity in the timer, "
              "so the switching", "of those nets and the input power of their loads are left out of every "
              "figure above.", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines + [""]


def write_rst(path, arguments, loads, results, assumed, corner_name):
    lines = [".. Generated by scripts/power_figures.py (make power-figures); do not edit.", ""]
    rows = []
    for load, run, activity in loads:
        block = results[load]["figures"]
        rows.append([f"{load} (``{run}``)", f"{results[load]['window']:.1f}", f"{block['total']:.2f}",
                     f"{block['macros']:.2f}", f"{block['cells'][3]:.2f}", f"{block['clock']:.2f}",
                     f"{block['cells'][0]:.2f}", f"{block['cells'][1]:.2f}", f"{block['cells'][2]:.3f}",
                     f"{arguments.blocks * block['total']:.1f}", f"{arguments.blocks * block['cells'][3]:.1f}"])
    lines += list_table(
        f"Power of one block at {corner_name}, mW (* estimate, with the SRAM macros)",
        ["Load", "Window (ns)", "Total*", "Macros*", "Standard cells", "Clock", "Internal", "Switching",
         "Leakage", f"{arguments.blocks} blocks*", f"{arguments.blocks} blocks, standard cells"], rows)
    lines += [
        "Clock is the Clock group of ``report_power`` (the cells that drive the clock network). Internal,",
        "switching and leakage are those of the standard cells. The activity is the SAIF of each",
        "testbench run on the final netlist without cell delays, over the whole run, and the",
        "parasitics are the sign-off extraction at TT. The read-data nets of the SRAM macros carry",
        "no activity in the timer, so their switching is left out.",
        ""]

    names = sorted(results[loads[0][0]]["report"]["macros"])
    rows = []
    for name in names:
        cell = results[loads[0][0]]["report"]["duty"][name][0]
        rows.append([f"``{name}``", f"``{cell}``", f"{assumed[cell]:g}"]
                    + [f"{1e3 * results[load]['report']['macros'][name][3]:.2f}" for load, run, activity in loads])
    cells = [results[loads[0][0]]["report"]["duty"][name][0] for name in names]
    rows.append([f"all {len(names)}", "", f"{sum(assumed[cell] for cell in cells):g}"]
                + [f"{1e3 * sum(values[3] for values in results[load]['report']['macros'].values()):.2f}"
                   for load, run, activity in loads])
    lines += list_table("Power of each SRAM macro, mW (estimates)",
                        ["Instance", "Cell", "Assumed"] + [load.capitalize() for load, run, activity in loads],
                        rows)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json, for the macro cells")
    parser.add_argument("--limits", required=True, help="limits with [power.macro_mw], the macros' assumed power")
    parser.add_argument("--netlist", required=True, help="the netlist that the activity was simulated on")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="standard cells first, then the macros")
    parser.add_argument("--load", action="append", required=True, metavar="NAME:RUN:SAIF",
                        help="a load, the bench run it comes from and its activity")
    parser.add_argument("--scope", default="dut", help="the design's instance in the activity files")
    parser.add_argument("--blocks", type=int, default=4, help="blocks on the chip")
    parser.add_argument("--annotated-min", type=float, default=95.0,
                        help="least share of pins, in percent, with activity from the run")
    parser.add_argument("--unextracted-max", type=int, default=0,
                        help="most loaded nets without extracted parasitics")
    parser.add_argument("--jobs", type=int, default=3, help="timer runs at once, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one timer run")
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()

    try:
        loads = []
        for text in arguments.load:
            parts = text.split(":", 2)
            if len(parts) != 3 or not all(parts):
                raise Failure(f"load {text!r} is not NAME:RUN:SAIF")
            loads.append(tuple(parts))
        inputs = [arguments.design, arguments.limits, arguments.netlist, arguments.def_path, arguments.spef,
                  arguments.sdc] + arguments.lef + arguments.liberty
        for path in inputs:
            if not os.path.isfile(path):
                raise Failure(f"missing {path}")
        windows = {load: window_ns(activity, arguments.netlist) for load, run, activity in loads}

        with open(arguments.design) as handle:
            arguments.macro_cells = json.load(handle)["macros"]
        with open(arguments.limits, "rb") as handle:
            assumed = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        for cell in arguments.macro_cells:
            if not isinstance(assumed.get(cell), (int, float)) or assumed[cell] <= 0:
                raise Failure(f"no assumed power for {cell} in {arguments.limits}")
        corner_name = corner(arguments.liberty[0])

        os.makedirs(arguments.build, exist_ok=True)
        results = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            jobs = {load: pool.submit(timer, arguments, load, activity) for load, run, activity in loads}
            for load, run, activity in loads:
                report = jobs[load].result()
                results[load] = {"report": report, "figures": figures(report), "window": windows[load]}
        if len({frozenset(result["report"]["macros"]) for result in results.values()}) != 1:
            raise Failure("the loads do not list the same macros")

        text = os.path.join(arguments.build, "power_figures.txt")
        write_text(text, arguments, loads, results, assumed, corner_name)
        write_rst(os.path.join(arguments.build, "power_figures.rst"), arguments, loads, results, assumed,
                  corner_name)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError, Failure) as error:
        print(f"FAIL power figures: {error}")
        return 1

    with open(text) as handle:
        sys.stdout.write(handle.read())
    for load, run, activity in loads:
        block = results[load]["figures"]
        print(f"{load}: {block['total']:.3f} mW with the macros (estimate), {block['cells'][3]:.3f} mW in "
              f"standard cells, {results[load]['report']['annotated']:.2f}% of pins with activity")
    print(f"PASS power figures: {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
