#!/bin/sh
# Plant a reference to the withdrawn SRAM shape, once in a flow file and once in a
# built netlist, and expect the check to fail on each. The probes are always removed.
set -u
cd "$(dirname "$0")/../.."

shape=$(python3 -c 'import sys; sys.path.insert(0, "scripts"); from derive_srams import WITHDRAWN_SHAPE; print(WITHDRAWN_SHAPE)')
probes="flow/withdrawn_probe.tcl build/tr_reader/withdrawn_probe.v"
trap 'rm -f $probes' EXIT INT TERM

status=0
for probe in $probes; do
    mkdir -p "$(dirname "$probe")"
    printf '# deliberate test bug\nfakeram_%s u_bank ();\n' "$shape" > "$probe"
    if output=$(python3 scripts/check_withdrawn.py 2>&1); then
        echo "withdrawn_shape: the check passed with $probe in place"
        status=1
    elif echo "$output" | grep -q "^$probe:2: names the withdrawn"; then
        echo "$output" | grep -e "^$probe" -e FAIL
    else
        echo "withdrawn_shape: the check failed without naming $probe"
        echo "$output"
        status=1
    fi
    rm -f "$probe"
done

if ! python3 scripts/check_withdrawn.py > /dev/null; then
    echo "withdrawn_shape: the check fails on the clean tree"
    status=1
fi
[ $status -eq 0 ] && echo "withdrawn_shape: PASS, each planted reference failed the check"
exit $status
