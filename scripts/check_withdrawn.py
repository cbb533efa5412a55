#!/usr/bin/env python3
"""Fail when a source, constraint, flow or sign-off file, or a built netlist, names the withdrawn SRAM shape."""

import argparse
import pathlib
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from derive_srams import WITHDRAWN_PATTERN, WITHDRAWN_SHAPE  # noqa: E402

# Project files that are searched, and the two scripts that define the rule.
SEARCHED = ("rtl", "tb", "constraints", "flow", "tools", "signoff", "designs", "scripts", "Makefile")
RULE_FILES = {"scripts/derive_srams.py", "scripts/check_withdrawn.py"}

# Netlists of the two levels, from synthesis and layout.
NETLISTS = ("build/tr_reader", "build/tr_top")
NETLIST_SUFFIXES = {".v", ".sv"}


def project_files(root):
    """Files in git and new files that git does not ignore; every file under the folders without git."""
    try:
        listed = subprocess.run(["git", "ls-files", "--cached", "--others", "--exclude-standard", "--", *SEARCHED],
                                cwd=root, check=True, capture_output=True, text=True).stdout.split("\n")
        names = [name for name in listed if name]
    except (OSError, subprocess.CalledProcessError):
        names = [str(path.relative_to(root)) for top in SEARCHED for path in
                 ([root / top] if (root / top).is_file() else (root / top).rglob("*")) if path.is_file()]
    return [root / name for name in sorted(set(names)) if name not in RULE_FILES and (root / name).is_file()]


def netlists(root):
    return sorted(path for folder in NETLISTS for path in (root / folder).rglob("*")
                  if path.suffix in NETLIST_SUFFIXES and path.is_file())


def offences(path):
    found = []
    with open(path, errors="replace") as text:
        for number, line in enumerate(text, 1):
            if WITHDRAWN_PATTERN.search(line):
                found.append((number, line.strip()[:100]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".", help="the project's root")
    root = pathlib.Path(parser.parse_args().root).resolve()

    files = project_files(root) + netlists(root)
    failed = 0
    for path in files:
        for number, line in offences(path):
            print(f"{path.relative_to(root)}:{number}: names the withdrawn {WITHDRAWN_SHAPE} shape: {line}")
            failed += 1
    if failed:
        print(f"check_withdrawn: FAIL, {failed} reference(s) to the withdrawn shape in {len(files)} files")
        return 1
    print(f"check_withdrawn: PASS, {len(files)} files name no withdrawn shape")
    return 0


if __name__ == "__main__":
    sys.exit(main())
