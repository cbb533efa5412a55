#!/bin/sh
# Damage one view in a copy of the hand-off folder at a time and expect the hand-off
# check to fail and name the damage.
set -u
cd "$(dirname "$0")/../.."
build=${BUILD:-build}
python=${PYTHON:-python3}
source=${HANDOFF:-$build/handoff}
scratch=$build/scratch/handoff_damaged

if [ ! -d "$source/tr_reader" ] || [ ! -d "$source/tr_top" ]; then
    echo "handoff_damaged: FAIL, no hand-off folder at $source"
    exit 1
fi
source=$(realpath "$source")

# Copy of the folder with one view replaced
# The untouched views are links to the originals, which the check only reads.
prepare() {
    copy=$scratch/$1
    rm -rf "$copy"
    mkdir -p "$copy"
    for level in tr_reader tr_top; do
        mkdir -p "$copy/$level"
        for file in "$source/$level"/*; do
            ln -s "$file" "$copy/$level/"
        done
    done
    view=$copy/$2
    rm "$view"
}

status=0
expect() {
    output=$("$python" checks/handoff_check.py --handoff "$copy" --work "$copy/work" \
        --jobs "${HANDOFF_CHECK_JOBS:-3}" --router "${HANDOFF_ROUTER:-openroad}" --timer "${HANDOFF_TIMER:-sta}" \
        --klayout-python "${HANDOFF_KLAYOUT_PYTHON:-${PYTHON_EXE:-$python}}" 2>&1)
    result=$?
    echo "$output" > "$copy/check.txt"
    if [ $result -eq 0 ]; then
        echo "handoff_damaged $1: FAIL, the check passed"
        status=1
    elif ! echo "$output" | grep -q "^HANDOFF CHECK FAIL"; then
        echo "handoff_damaged $1: FAIL, the check gave no verdict (see $copy/check.txt)"
        tail -n 5 "$copy/check.txt"
        status=1
    elif echo "$output" | grep -q -- "$2"; then
        echo "handoff_damaged $1: PASS, the check failed with:"
        echo "$output" | grep -- "$2" | head -n 3
    else
        echo "handoff_damaged $1: FAIL, the check failed without '$2' (see $copy/check.txt)"
        status=1
    fi
}

# Partition pin dropped from the abstract
prepare lef_pin tr_reader/tr_reader.lef
awk '/^  PIN dl_valid$/ { skip = 1 } !skip { print } /^  END dl_valid$/ { skip = 0 }' \
    "$source/tr_reader/tr_reader.lef" > "$view"
expect lef_pin "pins in the slow Liberty but not in the LEF: dl_valid"

# Timing view cut short
prepare liberty_cut tr_top/tr_top_fast.lib
size=$(wc -c < "$source/tr_top/tr_top_fast.lib")
head -c $((size / 2)) "$source/tr_top/tr_top_fast.lib" > "$view"
expect liberty_cut "read failed: .*tr_top_fast.lib"

# One more supply shape on M1 in the top's abstract
# The message must count it, since the top's abstract may already carry M1 shapes.
prepare supply_m1 tr_top/tr_top.lef
m1_shapes=$(awk '/^  PIN VDD$/ { on = 1 } on && /LAYER/ { layer = $2 } on && /RECT/ && layer == "M1" { count++ }
    /^  END VDD$/ { on = 0 } END { print count + 0 }' "$source/tr_top/tr_top.lef")
awk '{ print } /^  PIN VDD$/ { pin = 1 } pin && /USE POWER/ {
    print "    PORT"; print "      LAYER M1 ;"; print "        RECT  10 10 12 10.018 ;"; print "    END"; pin = 0 }' \
    "$source/tr_top/tr_top.lef" > "$view"
expect supply_m1 "VDD has shapes off M9: $((m1_shapes + 1)) on M1"

# A loop of buffers behind a partition pin: the buffer that drives reader 0's scan_en
# takes its own output as its input.
prepare buffer_loop tr_top/tr_top.def
"$python" - "$source/tr_top/tr_top.def" "$view" <<'SCRIPT'
import re
import sys

text = open(sys.argv[1]).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = text[start:end].split(";")
pin = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
target = next(i for i, net in enumerate(nets) if ("u_reader0", "scan_en") in pin.findall(net))
drivers = [inst for inst, name in pin.findall(nets[target]) if name in ("Y", "Z")]
if len(drivers) != 1:
    sys.exit(f"buffer_loop: expected one driver on reader 0's scan_en, found {drivers}")
driver = drivers[0]
source = next(i for i, net in enumerate(nets) if (driver, "A") in pin.findall(net))
nets[source] = re.sub(r"\(\s*" + re.escape(driver) + r"\s+A\s*\)", "", nets[source])
head, _, tail = nets[target].partition(")")
nets[target] = f"{head}) ( {driver} A ){tail}"
open(sys.argv[2], "w").write(text[:start] + ";".join(nets) + text[end:])
SCRIPT
expect buffer_loop "buffer loop behind u_reader0/scan_en"

[ $status -eq 0 ] && echo "handoff_damaged: PASS, every damaged view failed the check and was named"
exit $status
