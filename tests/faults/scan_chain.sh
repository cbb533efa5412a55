#!/bin/sh
# Open one scan chain of the partition, then shorten it by one flop, each in a copy of
# its DEF, and expect the scan shift check to fail on that chain alone.
set -u
cd "$(dirname "$0")/../.."
build=${BUILD:-build}
python=${PYTHON:-python3}
work=$build/checks/faults/scan_chain
chains=$build/tr_reader/scan_chains.json
layout=$build/tr_reader/final.def
[ -f "$layout" ] || layout=$build/tr_reader/placed.def
if [ ! -f "$layout" ] || [ ! -f "$chains" ]; then
    echo "scan_chain: FAIL, missing $layout or $chains"
    exit 1
fi
mkdir -p "$work"

# Faults in chain 3: the middle flop's scan input is cut, or the flop after it is fed
# from the flop before it.
$python - "$layout" "$chains" "$work" <<'PY'
import json, sys
from pathlib import Path
text = Path(sys.argv[1]).read_text()
flops = json.loads(Path(sys.argv[2]).read_text())["chains"][3]["flops"]
middle = len(flops) // 2
opened = text.replace(f" ( {flops[middle]} SI )", "", 1)
shortened = text.replace(f" ( {flops[middle + 1]} SI )", "", 1)
shortened = shortened.replace(f"( {flops[middle - 1]} QN )", f"( {flops[middle - 1]} QN ) ( {flops[middle + 1]} SI )", 1)
assert opened != text and shortened.count(" SI )") == text.count(" SI )")
Path(sys.argv[3], "opened.def").write_text(opened)
Path(sys.argv[3], "shortened.def").write_text(shortened)
PY

status=0
for fault in opened shortened; do
    output=$($python checks/scan_shift.py --def "$work/$fault.def" --chains "$chains" \
        --simulator "${SIM_CMD:-false}" --work "$work/$fault")
    chain3=$(echo "$output" | awk '$1 == "3" { print $NF }')
    others=$(echo "$output" | awk '$1 ~ /^[0-9]+$/ && $1 != "3" && $NF == "PASS"' | wc -l)
    if [ "$chain3" = "FAIL" ] && [ "$others" -gt 0 ]; then
        echo "scan_chain: $fault chain 3 fails the check: $(echo "$output" | awk '$1 == "3"')"
    else
        echo "scan_chain: the $fault chain did not fail alone"
        echo "$output"
        status=1
    fi
done
[ $status -eq 0 ] && echo "scan_chain: PASS, both broken chains failed the check"
exit $status
