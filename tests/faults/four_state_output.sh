#!/bin/sh
# Leave bm_in_valid unknown in a copy of the four-state testbench, and expect the check
# to report bm_out_valid unknown.
set -u
cd "$(dirname "$0")/../.."
build=${BUILD:-build}
list=${FOUR_STATE_LIST:-checks/four_state.f}
work=$build/checks/faults/four_state_output
mkdir -p "$work"

sed 's/bm_in_valid = \$urandom_range(0, 1);/bm_in_valid = 1'"'"'bx;/' checks/four_state.sv > "$work/four_state.sv"
if cmp -s checks/four_state.sv "$work/four_state.sv"; then
    echo "four_state_output: FAIL, the stimulus line to change was not found"
    exit 1
fi
sed "s#^checks/four_state.sv\$#$work/four_state.sv#" "$list" > "$work/four_state.f"

if ${SIM_CMD:-false} -f "$work/four_state.f" > "$work/sim.log" 2>&1; then
    echo "four_state_output: FAIL, the check passed with bm_in_valid unknown"
    exit 1
fi
if ! grep -q "bm_out_valid is unknown" "$work/sim.log"; then
    echo "four_state_output: FAIL, the check failed without naming bm_out_valid"
    tail -n 10 "$work/sim.log"
    exit 1
fi
grep -m 1 "bm_out_valid is unknown" "$work/sim.log"
echo "four_state_output: PASS, the unknown input failed the check"
