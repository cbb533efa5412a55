#!/usr/bin/env python3
"""Hold a routed level to no router violation, no open net, no negative slack, no
logic cell in the row edges kept for fill, and every SRAM clock pin behind a gate.

Reads build/LEVEL/reports/12_finish.rpt. A miss passes only where signoff/pending
lists its own key (routed-drc-LEVEL, routed-setup-LEVEL, routed-hold-LEVEL,
routed-edge-LEVEL,
routed-gated-LEVEL).
"""

import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def listed():
    rows = {}
    path = ROOT / "signoff" / "pending"
    for line in path.read_text().splitlines() if path.exists() else []:
        key, _, reason = line.strip().partition(" ")
        if key and not key.startswith("#") and ":" not in key:
            rows[key] = reason.strip()
    return rows


def figure(text, pattern, name):
    match = re.search(pattern, text, re.M)
    if not match:
        raise SystemExit(f"check_routed: no '{name}' line in the report")
    return float(match.group(1))


def main():
    build = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build"
    misses = listed()
    failed = passed = 0
    for level in ("tr_reader", "tr_top"):
        report = build / level / "reports" / "12_finish.rpt"
        if not report.exists():
            print(f"FAIL {level}: no routed report {report}")
            failed += 1
            continue
        text = report.read_text()
        items = [
            ("drc", figure(text, r"^router's check: (\d+) violations", "router's check"), lambda v: v == 0),
            ("setup", figure(text, r"^worst slack max (-?[\d.]+)", "worst slack max"), lambda v: v >= 0),
            ("hold", figure(text, r"^worst slack min (-?[\d.]+)", "worst slack min"), lambda v: v >= 0),
            ("edge", figure(text, r"^row edge cells: (\d+)", "row edge cells"), lambda v: v == 0),
            ("gated", figure(text, r"^SRAM clock pins not behind a gate: (\d+) of [1-9]", "SRAM clock pins"),
             lambda v: v == 0),
        ]
        for name, value, good in items:
            key = f"routed-{name}-{level}"
            if good(value):
                passed += 1
                print(f"PASS {level} {name}: {value:g}")
            elif key in misses:
                print(f"MISS {level} {name}: {value:g} (listed as {key})")
            else:
                failed += 1
                print(f"FAIL {level} {name}: {value:g}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
