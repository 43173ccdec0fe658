#!/usr/bin/env python3
"""List the worst paths of a sign-off run by loop stage, from its per-endpoint slack tables."""

import argparse
import os
import re
import sys

# unit and register stem to the stage of the specification (section The loop)
STAGES = (
    (r"u_filter\.coefficient_l1|u_operand_delay\.|window_l1", "L1 window and coefficients"),
    (r"u_filter\.product_l2", "L2 filter products"),
    (r"u_filter\.partial_\w+_l3", "L3 filter partial sums"),
    (r"u_filter\.sum_l4", "L4 filter sum"),
    (r"u_filter\.", "L5 round and saturate"),
    (r"u_caller\.", "L6/L7 caller and error"),
    (r"u_lms_update\.term_l8", "L8 LMS term"),
    (r"u_lms_update\.", "L8/L9 LMS"),
    (r"u_coef_banks\.g_bank\[\d\]\.accumulators", "L10 accumulate and bank load"),
    (r"u_coef_banks\.", "bank control and swap"),
    (r"u_coef_store\.u_ram\.u_macro", "coefficient SRAM inputs"),
    (r"u_coef_store\.|modify_write", "coefficient store and write-back"),
    (r"u_line_buffer_\d\.u_macro", "line buffer SRAM inputs"),
    (r"u_front_end\.|u_window\.|u_row_tracker\.", "front end and window"),
    (r"u_input_port\.", "input port"),
    (r"u_output_port\.", "output queue"),
    (r"u_config\.", "configuration"),
    (r"^(g_lane1\.u_lane1|u_lane0)\.(head_|state|fill_beat|u_gate_head)", "loop entry"),
)


def stage(pin):
    for pattern, name in STAGES:
        if re.search(pattern, pin):
            return name
    return "other"


def lane(pin):
    if pin.startswith("g_lane1."):
        return "1"
    if pin.startswith("u_lane0."):
        return "0"
    return "-"


def short(pin):
    pin = re.sub(r"^(g_lane1\.u_lane1|u_lane0)\.", "", pin)
    return pin.replace("$_DFF_P_", "").replace("$_DFFE_PP_", "")


def read_slacks(folder, mode, corner):
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.exists(path):
        sys.exit(f"no slack table {path}")
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"{path}:{number}: unparsed slack line")
            side, role, port, value, end, start = fields[1:]
            rows.append({"side": side, "role": role, "port": port == "1", "slack": float(value) * 1000,
                         "end": end, "start": start})
    if not rows:
        sys.exit(f"{path}: no slack lines")
    return rows


def table(title, rows, count):
    print(title)
    print(f"  {'slack ps':>9}  lane  {'stage':34}  start -> end")
    for row in sorted(rows, key=lambda row: row["slack"])[:count]:
        register = row["start"] if row["port"] else row["end"]
        print(f"  {row['slack']:9.1f}  {lane(register):>4}  {stage(register):34}  "
              f"{short(row['start'])} -> {short(row['end'])}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="a sign-off output folder")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--input-delay", default="365", help="the func input delay that port slacks count against, ps")
    args = parser.parse_args()

    func_ss = read_slacks(args.folder, "func", "SS")
    setup = [row for row in func_ss if row["side"] == "max"]
    table("Setup, mode func, SS", setup, args.count)
    stages = {}
    for row in setup:
        stages.setdefault(stage(row["start"] if row["port"] else row["end"]), []).append(row["slack"])
        if "u_macro/" in row["start"]:
            sram = "coefficient SRAM" if "u_coef_store" in row["start"] else "line buffer SRAM"
            stages.setdefault(f"{sram} read (paths from its outputs)", []).append(row["slack"])
    print("Worst setup slack by stage of the endpoint, mode func, SS")
    for name, values in sorted(stages.items(), key=lambda item: min(item[1])):
        print(f"  {min(values):9.1f}  {name} ({len(values)} endpoints, {sum(v < 50 for v in values)} under 50 ps)")
    print()

    for corner in ("FF", "SS"):
        rows = read_slacks(args.folder, "func", corner)
        table(f"Hold, mode func, {corner}", [row for row in rows if row["side"] == "min"], 5)

    shift_ss = read_slacks(args.folder, "shift", "SS")
    table("Setup, mode shift, SS", [row for row in shift_ss if row["side"] == "max"], 3)

    inputs = [row for row in setup if "/" not in row["start"] and not row["port"]]
    outputs = [row for row in setup if row["port"]]
    if not inputs or not outputs:
        sys.exit("no port paths in the slack table")
    table(f"Input ports to registers, mode func, SS (slack against the {args.input_delay} ps input delay)", inputs, 5)
    table("Registers to output ports, mode func, SS (slack against the 410 ps output delay)", outputs, 5)


if __name__ == "__main__":
    main()
