#!/usr/bin/env python3
"""Run the CI steps in order and report each one.

A step that fails stops nothing else that does not depend on it. A failure is
fatal unless signoff/pending or tb/pending lists the step's own key (a key
without a colon), with its reason. A step whose command is missing fails.
"""

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# name, command, steps it needs
STEPS = [
    ("withdrawn", "make check-withdrawn test-withdrawn", []),
    ("model-tests", "python3 -m pytest -q -p no:cacheprovider model flow/test_check_routed.py scripts/test_power_breakdown.py checks/test_spare_reach.py", []),
    ("bench-tr_reader", "make bench-tr_reader", []),
    ("bench-tr_top", "make bench-tr_top", []),
    ("sim-benches", "make sim-benches", []),
    ("synth-tr_reader", "make synth-tr_reader", ["withdrawn"]),
    ("layout-tr_reader", "make layout-tr_reader", ["synth-tr_reader"]),
    ("early-tr_reader", "make early-tr_reader", ["layout-tr_reader"]),
    ("route-tr_reader", "make route-tr_reader", ["layout-tr_reader"]),
    ("synth-tr_top", "make synth-tr_top", ["route-tr_reader"]),
    ("layout-tr_top", "make layout-tr_top", ["synth-tr_top"]),
    ("early-tr_top", "make early-tr_top", ["layout-tr_top"]),
    ("route-tr_top", "make route-tr_top", ["layout-tr_top"]),
    ("routed-check", "python3 flow/check_routed.py", ["route-tr_top"]),
    ("drc-stage-tests", "make test-drc-full", ["route-tr_reader"]),
    ("floorplan-check", "make layout-check", ["layout-tr_top"]),
    ("floorplan-check-faults", "python3 -m pytest -q -p no:cacheprovider flow/test_check_floorplan.py", ["layout-tr_top"]),
    ("equiv-tr_reader", "make equiv-tr_reader", ["route-tr_reader"]),
    ("equiv-tr_top", "make equiv-tr_top", ["route-tr_top"]),
    ("spares-tr_reader", "make spares-tr_reader", ["route-tr_reader"]),
    ("spares-tr_top", "make spares-tr_top", ["route-tr_top"]),
    ("own-checks", "make checks", ["route-tr_top"]),
    ("own-checks-faults", "make test-checks", ["route-tr_top"]),
    ("handoff", "make handoff", ["route-tr_top"]),
]


def listed_misses():
    keys = {}
    for name in ("signoff/pending", "tb/pending"):
        path = ROOT / name
        if not path.exists():
            continue
        for line in path.read_text().splitlines():
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key, _, reason = text.partition(" ")
            if ":" not in key:
                keys[key] = reason.strip()
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="run these steps alone")
    parser.add_argument("--logs", default="build/ci")
    parser.add_argument("--listed", metavar="KEY",
                        help="exit 0 if the pending lists name KEY, printing its reason, else 1")
    args = parser.parse_args()

    if args.listed:
        misses = listed_misses()
        if args.listed in misses:
            print(f"{args.listed}: failed, listed in the pending lists: {misses[args.listed]}")
            return 0
        print(f"{args.listed}: failed, and no pending list names it")
        return 1

    logs = ROOT / args.logs
    logs.mkdir(parents=True, exist_ok=True)
    misses = listed_misses()
    results = {}

    for name, command, needs in STEPS:
        if args.only and name not in args.only:
            continue
        blocked = [need for need in needs if results.get(need) not in (None, "pass")]
        if blocked:
            results[name] = "fail"
            print(f"FAIL {name}: needs {', '.join(blocked)}", flush=True)
            continue
        log = logs / f"{name}.log"
        start = time.time()
        with open(log, "w") as out:
            code = subprocess.call(command, shell=True, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
        minutes = (time.time() - start) / 60
        results[name] = "pass" if code == 0 else "fail"
        word = "PASS" if code == 0 else "FAIL"
        print(f"{word} {name} ({minutes:.1f} min, log {log.relative_to(ROOT)})", flush=True)
        if code != 0:
            tail = log.read_text(errors="replace").splitlines()[-15:]
            for line in tail:
                print(f"    {line}")

    fatal = [name for name, result in results.items() if result == "fail" and name not in misses]
    listed = [name for name, result in results.items() if result == "fail" and name in misses]
    for name in listed:
        print(f"listed miss {name}: {misses[name]}")
    for key in misses:
        if key.startswith(tuple(name for name, _, _ in STEPS)) and results.get(key) == "pass":
            print(f"stale pending row {key}: the step passes, remove the row")
            fatal.append(key)
    passed = sum(1 for result in results.values() if result == "pass")
    print(f"{len(listed)} failures listed as misses, {len(fatal)} not listed")
    print(f"ci: {passed} passed, {len(fatal)} failed")
    return 1 if fatal else 0


if __name__ == "__main__":
    sys.exit(main())
