#!/bin/sh
# Move the last partition 10 um east in a copy of the top's DEF, which widens its channel
# past 12 um, and expect the targets script to fail on that channel alone.
set -u
cd "$(dirname "$0")/../.."
build=${BUILD:-build}
python=${PYTHON:-python3}
work=$build/checks/faults/targets_channel
rm -rf "$work"
mkdir -p "$work/tr_reader" "$work/tr_top"

for level in tr_reader tr_top; do
    for file in "$build/$level"/synth.v "$build/$level"/scan_chains.json; do
        [ -f "$file" ] && ln -s "$(realpath "$file")" "$work/$level/"
    done
    layout=$build/$level/final.def
    [ -f "$layout" ] || layout=$build/$level/placed.def
    if [ ! -f "$layout" ]; then
        echo "targets_channel: FAIL, missing $layout"
        exit 1
    fi
    ln -s "$(realpath "$layout")" "$work/$level/placed.def"
done
rm "$work/tr_top/placed.def"
$python - "$layout" "$work/tr_top/placed.def" <<'PY'
import re, sys
from pathlib import Path
text = Path(sys.argv[1]).read_text()
moved, count = re.subn(r"(- u_reader3 tr_reader \+ \w+ \( )(\d+)",
                       lambda match: match.group(1) + str(int(match.group(2)) + 10000), text)
assert count == 1
Path(sys.argv[2]).write_text(moved)
PY

output=$($python checks/targets.py --build "$work" --reports "$build/checks")
row=$(echo "$output" | grep "^channel u_reader2 to u_reader3")
if echo "$row" | grep -q "FAIL$" && ! echo "$output" | grep "^channel" | grep -v u_reader3 | grep -q "FAIL$"; then
    echo "$row"
    echo "targets_channel: PASS, the wider channel failed the check"
else
    echo "targets_channel: FAIL, the wider channel did not fail alone"
    echo "$output" | grep "^channel"
    exit 1
fi
