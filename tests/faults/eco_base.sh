#!/bin/sh
# The base check on a base that differs from release 1.2's: one changed line in a copy of
# the partition's DEF, and a missing top DEF, must each fail it.
set -u
cd "$(dirname "$0")/../.."
build=${BUILD:-build}
python=${PYTHON:-python3}
base=$build/base/src
scratch=$build/scratch/eco_base

if [ ! -f "$base/build/eco/tr_reader/final.def" ]; then
    echo "eco_base: FAIL, no base DEF at $base/build/eco/tr_reader/final.def"
    exit 1
fi
rm -rf "$scratch"
mkdir -p "$scratch/build/eco/tr_reader/abstract" "$scratch/build/eco/tr_top"
sed '0,/^VERSION/s/^VERSION.*/VERSION 5.7 ;/' "$base/build/eco/tr_reader/abstract/tr_reader.lef" > "$scratch/build/eco/tr_reader/abstract/tr_reader.lef"
sed '0,/^DIEAREA/s/^DIEAREA ( 0 0 )/DIEAREA ( 0 1 )/' "$base/build/eco/tr_reader/final.def" > "$scratch/build/eco/tr_reader/final.def"
if cmp -s "$base/build/eco/tr_reader/final.def" "$scratch/build/eco/tr_reader/final.def" \
   || cmp -s "$base/build/eco/tr_reader/abstract/tr_reader.lef" "$scratch/build/eco/tr_reader/abstract/tr_reader.lef"; then
    echo "eco_base: FAIL, the damage did not change the DEF"
    exit 1
fi

status=0
output=$("$python" eco/start_check.py eco/base.sha256 --root "$scratch" 2>&1)
if [ $? -eq 0 ]; then
    echo "eco_base: FAIL, the check passed a changed base"
    status=1
elif echo "$output" | grep -q "build/eco/tr_reader/final.def differs" \
     && echo "$output" | grep -q "build/eco/tr_reader/abstract/tr_reader.lef differs" \
     && echo "$output" | grep -q "build/eco/tr_top/final.def is missing"; then
    echo "eco_base: PASS, the check failed with:"
    echo "$output" | grep -e differs -e missing
else
    echo "eco_base: FAIL, the check failed without naming the three files:"
    echo "$output"
    status=1
fi
exit $status
