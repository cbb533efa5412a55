#!/bin/sh
# Read back the top's functional SDC at the slow corner as written, then a copy whose first
# reference pin names no register and a copy that still sources sign-off's Tcl file. The
# first must pass and the other two must fail, each for its own reason.
set -u
cd "$(dirname "$0")/../.."
build=${BUILD:-build}
work=$build/checks/faults/handoff_sdc
name=tr_top_func_slow.sdc
written=$build/tr_top/handoff_sdc/$name

if [ ! -f "$written" ]; then
    echo "handoff_sdc_reference: FAIL, missing $written (make handoff-sdc)"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work/clean" "$work/missing_pin" "$work/source_line"
cp "$written" "$work/clean/$name"
sed '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {u_table.no_such_register\/CLK}]/' \
    "$written" > "$work/missing_pin/$name"
sed '1a source /opt/signoff/sdc.tcl' "$written" > "$work/source_line/$name"

readback() {
    ${PYTHON:-python3} checks/timing_readback.py --build "$build" --work "$work/$1/run" \
        --levels tr_top --modes func --corners slow --sdc "$work/$1/{level}_{mode}_{corner}.sdc" \
        --sta "${HANDOFF_SDC_STA:-sta -no_init -no_splash -threads 1 -exit}" > "$work/$1.log" 2>&1
    echo $? > "$work/$1.status"
}
readback clean &
readback missing_pin &
readback source_line &
wait

status=0
if [ "$(cat "$work/clean.status")" != 0 ]; then
    echo "handoff_sdc_reference: FAIL, the copy as written fails too, so the damaged ones prove nothing"
    tail -n 5 "$work/clean.log"
    status=1
fi
expect() {
    if [ "$(cat "$work/$1.status")" = 0 ]; then
        echo "handoff_sdc_reference: FAIL, the $1 copy passed"
        status=1
    elif grep -q "$2" "$work/$1.log"; then
        grep -m 1 "$2" "$work/$1.log"
    else
        echo "handoff_sdc_reference: FAIL, the $1 copy failed without '$2'"
        tail -n 5 "$work/$1.log"
        status=1
    fi
}
expect missing_pin "reference pin u_table.no_such_register/CLK is not in the netlist"
expect source_line "'source' is no SDC command"

[ $status -eq 0 ] && echo "handoff_sdc_reference: PASS, the copy as written passed and both damaged copies failed"
exit $status
