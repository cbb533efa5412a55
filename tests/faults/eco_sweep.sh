#!/bin/sh
# The ECO's sweep on a small case, clean and with one rule taken out at a time: the
# clean sweep must pass, and each damaged one must fail the case. The database itself
# refuses to remove a dont_touch cell, so that rule has no damaged case.
# PNR is the router's command line (make passes it).
set -u
cd "$(dirname "$0")/../.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT INT TERM

status=0
run_case() {
    LEVEL=tr_top RESULTS_DIR=$scratch/results PATCH_TCL=$1 $PNR tests/sweep/sweep_case.tcl \
        > "$scratch/log" 2>&1
    result=$?
    return $result
}

if run_case eco/patch.tcl; then
    echo "eco_sweep clean: PASS"
else
    echo "eco_sweep clean: FAIL, the clean sweep failed the case"
    tail -n 5 "$scratch/log"
    status=1
fi

damage() {
    name=$1
    expression=$2
    sed "$expression" eco/patch.tcl > "$scratch/$name.tcl"
    if cmp -s eco/patch.tcl "$scratch/$name.tcl"; then
        echo "eco_sweep $name: FAIL, the damage did not apply"
        status=1
    elif run_case "$scratch/$name.tcl" > /dev/null; then
        echo "eco_sweep $name: FAIL, the damaged sweep passed the case"
        status=1
    elif grep -q '^sweep_case: FAIL' "$scratch/log"; then
        echo "eco_sweep $name: PASS, $(grep '^sweep_case: removed' "$scratch/log")"
    else
        echo "eco_sweep $name: FAIL, the case stopped without a verdict"
        tail -n 5 "$scratch/log"
        status=1
    fi
}

# A port buffer whose last load is the port goes, and the cells behind it follow.
damage port_buffer 's/if {\[llength \[\$net getBTerms\]\]} {/if {0} {/'
# A gate goes although its output still feeds a flop.
damage live_output 's/if {\[\$load isInputSignal\]} {/if {0} {/'

exit $status
