#!/bin/sh
# Cut the slack of the replay read path's first stage to 40 ps in a copy of its report,
# and expect the targets script to fail on that stage alone.
set -u
cd "$(dirname "$0")/../.."
build=${BUILD:-build}
python=${PYTHON:-python3}
work=$build/checks/faults/targets_replay
rm -rf "$work"
mkdir -p "$work/tr_reader/reports" "$work/tr_top"

for level in tr_reader tr_top; do
    for file in "$build/$level"/synth.v "$build/$level"/scan_chains.json; do
        [ -f "$file" ] && ln -s "$(realpath "$file")" "$work/$level/"
    done
    layout=$build/$level/final.def
    [ -f "$layout" ] || layout=$build/$level/placed.def
    if [ ! -f "$layout" ]; then
        echo "targets_replay: FAIL, missing $layout"
        exit 1
    fi
    ln -s "$(realpath "$layout")" "$work/$level/placed.def"
done
report=$build/tr_reader/reports/replay_path.rpt
if [ ! -f "$report" ]; then
    echo "targets_replay: FAIL, missing $report"
    exit 1
fi
$python - "$report" "$work/tr_reader/reports/replay_path.rpt" <<'PY'
import re, sys
from pathlib import Path
text = Path(sys.argv[1]).read_text()
cut, count = re.subn(r"^(macro to read register\s+)-?[\d.]+", lambda match: match.group(1) + "40.0", text, flags=re.M)
assert count == 1
Path(sys.argv[2]).write_text(cut)
PY

output=$($python checks/targets.py --build "$work" --reports "$build/checks")
row=$(echo "$output" | grep "^replay read path, macro to read register")
if echo "$row" | grep -q "FAIL$" && ! echo "$output" | grep "^replay read path, replay unit" | grep -q "FAIL$"; then
    echo "$row"
    echo "targets_replay: PASS, the short slack failed the check"
else
    echo "targets_replay: FAIL, the short slack did not fail alone"
    echo "$output" | grep "^replay"
    exit 1
fi
