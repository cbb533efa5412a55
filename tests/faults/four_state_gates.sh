#!/bin/sh
# Tie the input of the gate between the two stages of the clk_cfg reset synchronizer to an
# undriven net, in a copy of the top's netlist, and expect the gate-level four-state check
# to report the AXI4-Lite outputs unknown.
set -u
cd "$(dirname "$0")/../.."
build=${BUILD:-build}
python=${PYTHON:-python3}
work=$build/checks/faults/four_state_gates
top=$build/tr_top/final.v
partition=$build/tr_reader/final.v
if [ ! -f "$top" ] || [ ! -f "$partition" ]; then
    echo "four_state_gates: FAIL, missing $top or $partition"
    exit 1
fi
mkdir -p "$work"

# The gate is found as the driver of the second stage's D pin.
$python - "$top" "$work/final.v" <<'PY'
import re, sys
from pathlib import Path
text = Path(sys.argv[1]).read_text()
cells = {}
for match in re.finditer(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);", text, re.M | re.S):
    pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
    cells[match.group(2).strip()] = (match, pins)
stage = [name for name in cells if re.fullmatch(r"\\u_cfg_reset_sync\.stage2_n\S*", name)]
assert len(stage) == 1, stage
net = cells[stage[0]][1]["D"]
drivers = [(match, pins) for match, pins in cells.values() if pins.get("Y") == net]
assert len(drivers) == 1 and "A" in drivers[0][1], drivers
match = drivers[0][0]
gate = re.sub(r"\.A\([^()]*\)", ".A(four_state_fault_open)", match.group(0), count=1)
damaged = text[: match.start()] + gate + text[match.end():]
damaged = damaged.replace("\n wire ", "\n wire four_state_fault_open;\n wire ", 1)
Path(sys.argv[2]).write_text(damaged)
print(f"four_state_gates: {match.group(1)} {match.group(2).strip()} input A left undriven")
PY
if [ $? -ne 0 ]; then
    echo "four_state_gates: FAIL, the reset synchronizer's gate was not found in $top"
    exit 1
fi

output=$($python checks/four_state_gates.py --top-netlist "$work/final.v" --partition-netlist "$partition" \
    --list "${FOUR_STATE_LIST:-checks/four_state.f}" --simulator "${SIM_CMD:-false}" --work "$work/run")
status=$?
if [ $status -eq 0 ]; then
    echo "four_state_gates: FAIL, the check passed with the clk_cfg reset undriven"
    exit 1
fi
if ! echo "$output" | grep -q "s_axi_awready is unknown"; then
    echo "four_state_gates: FAIL, the check failed without naming s_axi_awready"
    echo "$output" | tail -n 10
    exit 1
fi
echo "$output" | grep -m 1 "s_axi_awready is unknown"
echo "four_state_gates: PASS, the undriven reset failed the check"
