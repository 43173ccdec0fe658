#!/usr/bin/env python3
"""Copy the frozen sources, apply an ECO's patches and write the copy's design.json.

The frozen RTL, bench, model and simulation models are copied to OUT/src, each patch is applied
there in the order given, and OUT/design.json names the copied files by their paths from the
project's root, as sign-off and synthesis read them.
"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "model", "sim", "design.json"]


def fail(message):
    print(f"FAIL eco sources: {message}")
    sys.exit(1)


def rebase(name, prefix):
    path = Path(name)
    if path.parts and path.parts[0] in COPIED:
        return str(prefix / path)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("patches", nargs="*", type=Path)
    args = parser.parse_args()

    source = args.out / "src"
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    for name in COPIED:
        if Path(name).is_dir():
            shutil.copytree(name, source / name)
        else:
            shutil.copy(name, source / name)

    # A patch must apply exactly: no fuzz, no offset guesses that land elsewhere, no rejects.
    for patch in args.patches:
        result = subprocess.run(
            ["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-r", "-", "-i", str(patch.resolve())],
            cwd=source, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            fail(f"{patch} does not apply")

    design = json.loads((source / "design.json").read_text())
    for key in ("files", "inc"):
        design[key] = [rebase(name, source) for name in design.get(key) or []]
    bench = design.get("bench") or {}
    for key in ("files", "inc", "data"):
        bench[key] = [rebase(name, source) for name in bench.get(key) or []]
    design["model"] = rebase(design["model"], source)
    for name in design["files"] + bench["files"] + [design["model"]]:
        if not Path(name).is_file():
            fail(f"{name} named in the patched design.json does not exist")
    (args.out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco sources: {len(args.patches)} patches applied in {source}")


if __name__ == "__main__":
    main()
