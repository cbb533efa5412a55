#!/bin/sh
# Put the partition's first spare flop into its first scan chain, in a copy of the chains
# file, and expect the targets script to fail on the spare flops of that level.
set -u
cd "$(dirname "$0")/../.."
build=${BUILD:-build}
python=${PYTHON:-python3}
work=$build/checks/faults/targets_spare
rm -rf "$work"
mkdir -p "$work/tr_reader" "$work/tr_top"

for level in tr_reader tr_top; do
    for file in "$build/$level"/synth.v "$build/$level"/scan_chains.json; do
        [ -f "$file" ] && ln -s "$(realpath "$file")" "$work/$level/"
    done
    layout=$build/$level/final.def
    if [ ! -f "$layout" ]; then
        echo "targets_spare: FAIL, missing $layout"
        exit 1
    fi
    ln -s "$(realpath "$layout")" "$work/$level/placed.def"
done
rm "$work/tr_reader/scan_chains.json"
$python - "$build/tr_reader/scan_chains.json" "$build/tr_reader/final.def" "$work/tr_reader/scan_chains.json" <<'PY'
import json, re, sys
from pathlib import Path
data = json.loads(Path(sys.argv[1]).read_text())
spares = re.findall(r"^\s*- (spare_\S+) SDF", Path(sys.argv[2]).read_text(), re.M)
assert spares, "no spare flop in the layout"
chain = data["chains"][0]
chain["flops"].append(spares[0])
chain["length"] += 1
Path(sys.argv[3]).write_text(json.dumps(data))
PY

output=$($python checks/targets.py --build "$work" --reports "$build/checks")
row=$(echo "$output" | grep "^spare flops tr_reader")
if echo "$row" | grep -q "FAIL$"; then
    echo "$row"
    echo "targets_spare: PASS, a spare flop on a chain failed the check"
else
    echo "targets_spare: FAIL, the check did not fail on the spare flop: $row"
    exit 1
fi
