#!/bin/sh
# Read back the partition's shift SDC at the slow corner as written, then copies that hold
# scan_en on its port again, free one clock gate's SE and free one scan flop's SE. The first
# must pass and the others must fail. The hand-off script itself must refuse constraints
# that hold a clock gate's SE or enable at 1 on the pin.
set -u
cd "$(dirname "$0")/../.."
build=${BUILD:-build}
work=$build/checks/faults/handoff_sdc_shift
name=tr_reader_shift_slow.sdc
written=${HANDOFF_SDC_DIR:-$build/tr_reader/handoff_sdc}/$name

if [ ! -f "$written" ]; then
    echo "handoff_sdc_shift: FAIL, missing $written (make handoff-sdc)"
    exit 1
fi
if [ -z "${HANDOFF_SDC_SESSION:-}" ]; then
    echo "handoff_sdc_shift: FAIL, HANDOFF_SDC_SESSION does not name the layout session (make test-handoff-sdc)"
    exit 1
fi
gate_pin=$(sed -n 's/^set_case_analysis 0 \[get_pins {\(.*\/SE\)}\]$/\1/p' "$written" | head -n 1)
flop_pin=$(sed -n 's/^set_case_analysis 1 \[get_pins {\(.*\/SE\)}\]$/\1/p' "$written" | head -n 1)
if [ -z "$gate_pin" ] || [ -z "$flop_pin" ]; then
    echo "handoff_sdc_shift: FAIL, $written holds no clock gate or scan flop SE pin"
    exit 1
fi
gate=${gate_pin%/SE}

# Damaged copies
rm -rf "$work"
mkdir -p "$work/clean" "$work/port_held" "$work/gate_free" "$work/flop_free" "$work/session"
cp "$written" "$work/clean/$name"
awk '/^set_case_analysis [01] \[get_pins / { if (!done) print "set_case_analysis 1 [get_ports {scan_en}]"; done = 1; next } { print }' \
    "$written" > "$work/port_held/$name"
grep -v -F -x "set_case_analysis 0 [get_pins {$gate_pin}]" "$written" > "$work/gate_free/$name"
grep -v -F -x "set_case_analysis 1 [get_pins {$flop_pin}]" "$written" > "$work/flop_free/$name"

readback() {
    ${PYTHON:-python3} checks/timing_readback.py --build "$build" --work "$work/$1/run" \
        --levels tr_reader --modes shift --corners slow --sdc "$work/$1/{level}_{mode}_{corner}.sdc" \
        ${HANDOFF_SDC_SPEF:+--spef "$HANDOFF_SDC_SPEF"} \
        --sta "${HANDOFF_SDC_STA:-sta -no_init -no_splash -threads 1 -exit}" > "$work/$1.log" 2>&1
    echo $? > "$work/$1.status"
}
readback clean &
readback port_held &
readback gate_free &
readback flop_free &
wait

# Hand-off sessions, one at a time, on the functional constraints with one gate pin held
handoff() {
    printf 'source constraints/tr_reader_func.sdc\nset_case_analysis 1 [get_pins {%s}]\n' "$gate/$2" > "$work/session/$1.sdc"
    eval "HANDOFF_MODE=func HANDOFF_CORNER=slow HANDOFF_SDC=$work/session/$1.sdc HANDOFF_OUT=$work/session/$1_out.sdc \
        $HANDOFF_SDC_SESSION flow/handoff_sdc.tcl" > "$work/$1.log" 2>&1
    echo $? > "$work/$1.status"
}
handoff test_held SE
handoff enable_held ENA

status=0
if [ "$(cat "$work/clean.status")" != 0 ]; then
    echo "handoff_sdc_shift: FAIL, the copy as written fails too, so the damaged ones prove nothing"
    tail -n 5 "$work/clean.log"
    status=1
fi
expect() {
    if [ "$(cat "$work/$1.status")" = 0 ]; then
        echo "handoff_sdc_shift: FAIL, the $1 case passed"
        status=1
    elif grep -q -F "$2" "$work/$1.log"; then
        grep -m 1 -F "$2" "$work/$1.log"
    else
        echo "handoff_sdc_shift: FAIL, the $1 case failed without '$2'"
        tail -n 5 "$work/$1.log"
        status=1
    fi
}
expect port_held "unconstrained endpoints without a timed path"
expect gate_free "unconstrained endpoint without a timed path, such as $gate_pin"
expect flop_free "input port missing set_input_delay without a timed path, such as scan_en"
expect test_held "the SE of clock gate $gate is held at 1 in func by case analysis on the pin itself"
expect enable_held "the enable of clock gate $gate is held at 1 in func"

[ $status -eq 0 ] && echo "handoff_sdc_shift: PASS, the copy as written passed and every damaged case failed"
exit $status
