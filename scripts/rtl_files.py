#!/usr/bin/env python3
"""Write the RTL sources of design.json as a file list for synthesis."""

import json
import sys


def main():
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    for directory in design.get("inc") or []:
        print("-include", directory)
    defines = design.get("defines") or []
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    for define in defines:
        print("-define", define)
    if not design.get("files"):
        sys.exit(f"{sys.argv[1]} lists no RTL files")
    for name in design["files"]:
        print(name)


if __name__ == "__main__":
    main()
