#!/bin/sh
# Run flat timing without the top's parasitics, then with half of the partition's nets
# left out of its SPEF, and expect each run to fail and say why.
set -u
cd "$(dirname "$0")/../.."
build=${BUILD:-build}
work=$build/checks/faults/flat_timing_inputs
mkdir -p "$work"
top_spef=${FLAT_TOP_SPEF:-$build/tr_top/final.spef}
partition_spef=${FLAT_PARTITION_SPEF:-$build/tr_reader/final.spef}

flat_timing() {
    FLAT_CORNER=slow FLAT_SDC=constraints/tr_top_func.sdc FLAT_REPORT=$work/$1.rpt \
    FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$build/tr_top/final.v} FLAT_TOP_SPEF=$2 \
    FLAT_PARTITION_NETLIST=${FLAT_PARTITION_NETLIST:-$build/tr_reader/final.v} FLAT_PARTITION_SPEF=$3 \
    ${PNR_CMD:-false} checks/flat_timing.tcl > "$work/$1.log" 2>&1
}

status=0
expect() {
    if flat_timing "$1" "$2" "$3"; then
        echo "flat_timing_inputs: FAIL, the $1 run passed"
        status=1
    elif grep -q "^flat_timing.*FAIL, .*$4" "$work/$1.log"; then
        grep "^flat_timing.*FAIL" "$work/$1.log"
    else
        echo "flat_timing_inputs: FAIL, the $1 run failed without '$4'"
        tail -n 5 "$work/$1.log"
        status=1
    fi
}

expect no_top_spef "$work/absent.spef" "$partition_spef" "missing input"

if [ -f "$partition_spef" ]; then
    awk '/^\*D_NET/ { net++; skip = net % 2 } skip { if (/^\*END/) skip = 0; next } { print }' \
        "$partition_spef" > "$work/half.spef"
    expect half_spef "$top_spef" "$work/half.spef" "loaded drivers without parasitics"
else
    echo "flat_timing_inputs: FAIL, missing $partition_spef for the second case"
    status=1
fi

[ $status -eq 0 ] && echo "flat_timing_inputs: PASS, both bad inputs failed the check"
exit $status
