#!/bin/sh
# Move the test enable of the first replay bank's clock gate from its tie cell onto
# scan_en, in a copy of the partition's DEF, and expect the scan shift check to count
# that bank's SRAM clock edges and fail on them, with every chain still shifting.
set -u
cd "$(dirname "$0")/../.."
build=${BUILD:-build}
python=${PYTHON:-python3}
work=$build/checks/faults/scan_sram_edges
chains=$build/tr_reader/scan_chains.json
layout=$build/tr_reader/final.def
[ -f "$layout" ] || layout=$build/tr_reader/placed.def
if [ ! -f "$layout" ] || [ ! -f "$chains" ]; then
    echo "scan_sram_edges: FAIL, missing $layout or $chains"
    exit 1
fi
mkdir -p "$work"

$python - "$layout" "$work/opened.def" <<'PY'
import re, sys
from pathlib import Path
text = Path(sys.argv[1]).read_text()
pin = r"( u_replay.g_clock\[0\].u_gate.u_icg SE )"
assert text.count(pin) == 1
text = text.replace(" " + pin, "", 1)
text, count = re.subn(r"(\n\s*- scan_en \( PIN scan_en \))", lambda match: match.group(1) + " " + pin, text, count=1)
assert count == 1
Path(sys.argv[2]).write_text(text)
PY
if [ $? -ne 0 ]; then
    echo "scan_sram_edges: FAIL, the gate or the scan_en net was not found in $layout"
    exit 1
fi

output=$($python checks/scan_shift.py --def "$work/opened.def" --chains "$chains" \
    --simulator "${SIM_CMD:-false}" --work "$work/opened")
edges=$(echo "$output" | grep "SRAM clock edges")
chains_line=$(echo "$output" | grep "chains shift as listed")
if echo "$edges" | grep -q "FAIL$" && echo "$chains_line" | grep -q "PASS$"; then
    echo "scan_sram_edges: PASS, the check failed on the open gate ($edges)"
    exit 0
fi
echo "scan_sram_edges: FAIL, the check did not fail on the open gate alone"
echo "$output" | tail -n 3
exit 1
