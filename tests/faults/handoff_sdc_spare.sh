#!/bin/sh
# Read back the top's functional SDC at the slow corner with the hand-off netlist as
# written, whose spare flops have their clock pins tied, and with a copy of the netlist in
# which one spare flop's clock pin is on an AXI data input. The first must pass, and the
# copy must fail on an unclocked register pin: only a tied spare is left untimed.
# Run on a build with spare cells and the top's sign-off report (make signoff runs it).
set -u
cd "$(dirname "$0")/../.."
build=${BUILD:-build}
work=$build/checks/faults/handoff_sdc_spare
netlist=$build/tr_top/final.v
spare=spare_00_sdfh_0

if [ ! -f "$netlist" ] || [ ! -f "$build/tr_top/handoff_sdc/tr_top_func_slow.sdc" ]; then
    echo "handoff_sdc_spare: FAIL, missing $netlist or the top's hand-off SDC (make handoff-sdc)"
    exit 1
fi
tie=$(sed -n "/ $spare (/,/;/s/.*\.CLK(\([^)]*\)).*/\1/p" "$netlist" | head -n 1)
if [ -z "$tie" ]; then
    echo "handoff_sdc_spare: FAIL, $netlist has no spare flop $spare with a clock pin"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work/clean" "$work/data_clock"
cp "$netlist" "$work/clean/tr_top.v"
sed "/ $spare (/,/;/s/\.CLK($tie)/.CLK(s_axi_wdata[0])/" "$netlist" > "$work/data_clock/tr_top.v"
if cmp -s "$netlist" "$work/data_clock/tr_top.v"; then
    echo "handoff_sdc_spare: FAIL, the damage did not apply"
    exit 1
fi

readback() {
    ${PYTHON:-python3} checks/timing_readback.py --build "$build" --work "$work/$1/run" \
        --levels tr_top --modes func --corners slow --netlist "$work/$1/tr_top.v" \
        --inputs-root "${INPUTS_ROOT:-.}" \
        --sta "${HANDOFF_SDC_STA:-sta -no_init -no_splash -threads 1 -exit}" > "$work/$1.log" 2>&1
    echo $? > "$work/$1.status"
}
readback clean &
readback data_clock &
wait

status=0
if [ "$(cat "$work/clean.status")" != 0 ]; then
    echo "handoff_sdc_spare: FAIL, the netlist as written fails too, so the damaged one proves nothing"
    tail -n 5 "$work/clean.log"
    status=1
fi
if [ "$(cat "$work/data_clock.status")" = 0 ]; then
    echo "handoff_sdc_spare: FAIL, the copy with $spare clocked from s_axi_wdata[0] passed"
    status=1
elif grep -q "unclocked register.*$spare/CLK" "$work/data_clock.log"; then
    grep -m 1 "unclocked register" "$work/data_clock.log"
else
    echo "handoff_sdc_spare: FAIL, the copy failed without naming $spare/CLK as unclocked"
    tail -n 5 "$work/data_clock.log"
    status=1
fi
[ $status -eq 0 ] && echo "handoff_sdc_spare: PASS, the netlist as written passed and the damaged copy failed"
exit $status
