#!/usr/bin/env python3
"""Print the RTL files, include folders, included headers or reset ports of a design JSON."""

import json
import pathlib
import sys

KINDS = ("files", "inc", "headers", "resets")


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in KINDS:
        sys.exit(f"usage: design_files.py designs/NAME.json {'|'.join(KINDS)}")
    design = json.loads(pathlib.Path(sys.argv[1]).read_text())
    if sys.argv[2] == "headers":
        found = sorted(str(path) for folder in design.get("inc") or [] for suffix in ("*.svh", "*.vh")
                       for path in pathlib.Path(folder).glob(suffix))
    elif sys.argv[2] == "resets":
        found = [entry["port"] for entry in [design.get("reset")] + (design.get("more_resets") or []) if entry]
    else:
        found = design.get(sys.argv[2]) or []
    print(" ".join(found))


if __name__ == "__main__":
    main()
