#!/bin/sh
# The start check on a start that differs from release 1.1's: one changed line in a copy
# of the partition's DEF, and a missing top DEF, must each fail it.
set -u
cd "$(dirname "$0")/../.."
build=${BUILD:-build}
python=${PYTHON:-python3}
scratch=$build/scratch/eco_start

if [ ! -f "$build/tr_reader/final.def" ]; then
    echo "eco_start: FAIL, no start DEF at $build/tr_reader/final.def"
    exit 1
fi
rm -rf "$scratch"
mkdir -p "$scratch/build/tr_reader" "$scratch/build/tr_top"
sed '0,/^DIEAREA/s/^DIEAREA ( 0 0 )/DIEAREA ( 0 1 )/' "$build/tr_reader/final.def" > "$scratch/build/tr_reader/final.def"
if cmp -s "$build/tr_reader/final.def" "$scratch/build/tr_reader/final.def"; then
    echo "eco_start: FAIL, the damage did not change the DEF"
    exit 1
fi

status=0
output=$("$python" eco/start_check.py eco/start.sha256 --root "$scratch" 2>&1)
if [ $? -eq 0 ]; then
    echo "eco_start: FAIL, the check passed a changed start"
    status=1
elif echo "$output" | grep -q "build/tr_reader/final.def differs" && echo "$output" | grep -q "build/tr_top/final.def is missing"; then
    echo "eco_start: PASS, the check failed with:"
    echo "$output" | grep -e differs -e missing
else
    echo "eco_start: FAIL, the check failed without naming both layouts:"
    echo "$output"
    status=1
fi
exit $status
