#!/bin/sh
# The splice and the layer comparison of the metal-only stage on a small DEF: a good
# splice and a wiring change on M2 and M3 must pass; a splice without wiring or with
# other pins or with a via that only the routing session defines, a changed M5 wire and
# a moved cell must each fail.
set -u
cd "$(dirname "$0")/../.."
python=${PYTHON:-python3}
cases=tests/eco
scratch=${BUILD:-build}/scratch/eco_splice
rm -rf "$scratch"
mkdir -p "$scratch"
status=0

expect() {
    # $1 pass or fail, $2 name, $3 text the output must hold, then the command
    want=$1 name=$2 text=$3
    shift 3
    output=$("$@" 2>&1)
    result=$?
    if { [ "$want" = pass ] && [ $result -eq 0 ]; } || { [ "$want" = fail ] && [ $result -ne 0 ]; }; then
        if echo "$output" | grep -q -- "$text"; then
            echo "eco_splice: PASS, $name ($want)"
            return
        fi
    fi
    echo "eco_splice: FAIL, $name should $want with '$text':"
    echo "$output"
    status=1
}

# Patched DEF: net a without its wire. Routed DEF: net a on M2 and M3.
"$python" - "$cases/start.def" "$scratch" <<'PY'
import sys
start, folder = sys.argv[1], sys.argv[2]
text = open(start).read()
old = """    - a ( driver Y ) ( load A ) + USE SIGNAL
      + ROUTED M2 ( 1200 1200 ) ( 5100 * )
      NEW M1 ( 1200 1200 ) VIA12
      NEW M1 ( 5100 1200 ) VIA12 ;"""
assert old in text
bare = "    - a ( driver Y ) ( load A ) + USE SIGNAL ;"
routed = """    - a ( driver Y ) ( load A ) + USE SIGNAL
      + ROUTED M3 ( 1200 1200 ) ( 5100 * )
      NEW M2 ( 1200 1200 ) VIA23
      NEW M2 ( 5100 1200 ) VIA23
      NEW M1 ( 1200 1200 ) VIA12
      NEW M1 ( 5100 1200 ) VIA12 ;"""
open(f"{folder}/patched.def", "w").write(text.replace(old, bare))
open(f"{folder}/routed.def", "w").write(text.replace(old, routed))
open(f"{folder}/unrouted.def", "w").write(text.replace(old, bare))
open(f"{folder}/other_pins.def", "w").write(text.replace(old, routed.replace("( load A )", "( load B )")))
open(f"{folder}/nets.txt", "w").write("a\n")
open(f"{folder}/new_via.def", "w").write(text.replace(old, routed).replace(
    "VIAS 0 ;\nEND VIAS", "VIAS 1 ;\n    - via_new + RECT M2 ( 0 0 ) ( 10 10 ) ;\nEND VIAS"))
long_old = """      + ROUTED M4 ( 5200 1300 ) ( 9100 * ) VIA45
      NEW M5 ( 9100 1300 ) ( * 5000 ) ;"""
assert long_old in text
open(f"{folder}/m5.def", "w").write(text.replace(long_old, "      + ROUTED M4 ( 5200 1300 ) ( 9100 * ) ;"))
open(f"{folder}/moved.def", "w").write(text.replace("- load NAND2x1_ASAP7_75t_R + PLACED ( 5000 1080 )",
                                                    "- load NAND2x1_ASAP7_75t_R + PLACED ( 5054 1080 )"))
PY

splice() {
    "$python" eco/splice_def.py --patched "$scratch/patched.def" --routed "$1" --nets "$scratch/nets.txt" --out "$2"
}
layers() {
    "$python" eco/changed_layers.py --start "$cases/start.def" --final "$1" --lef "$cases/vias.lef" \
      --allow M1 V1 M2 V2 M3 V3 M4
}

expect pass "splice of a routed net" "1 nets spliced" splice "$scratch/routed.def" "$scratch/spliced.def"
expect fail "splice of a net without wire" "has no wire in the routed DEF" splice "$scratch/unrouted.def" "$scratch/bad.def"
expect fail "splice of a net with other pins" "has other pins" splice "$scratch/other_pins.def" "$scratch/bad.def"
expect fail "splice with a via of the routing session" "VIAS sections" splice "$scratch/new_via.def" "$scratch/bad.def"
expect pass "layers of the spliced DEF" "masks changed: M2 M3 V2" layers "$scratch/spliced.def"
expect fail "a wire taken off M5" "changed: M5 V4" layers "$scratch/m5.def"
expect fail "a moved cell" "COMPONENTS differ" layers "$scratch/moved.def"
exit $status
