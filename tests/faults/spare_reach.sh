#!/bin/sh
# Damage the small spare case one way at a time and expect the reach check to fail and
# say why. The clean case must pass.
set -u
cd "$(dirname "$0")/../.."
python=${PYTHON:-python3}
case_def=tests/spares/spare_reach.def
case_lef=tests/spares/spare_reach.lef
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT INT TERM

status=0
expect() {
    name=$1
    reason=$2
    shift 2
    output=$("$python" checks/spare_reach.py "$@" 2>&1)
    result=$?
    if [ $result -eq 0 ]; then
        echo "spare_reach $name: FAIL, the check passed"
        status=1
    elif echo "$output" | grep -q "^spare_reach: FAIL, .*$reason"; then
        echo "spare_reach $name: PASS, $(echo "$output" | grep '^spare_reach: FAIL')"
    else
        echo "spare_reach $name: FAIL, no verdict naming '$reason'"
        echo "$output" | tail -n 5
        status=1
    fi
}

if ! "$python" checks/spare_reach.py $case_def --lef $case_lef --max-um 10 > /dev/null; then
    echo "spare_reach: FAIL, the clean case fails"
    status=1
fi

grep -v spare_ $case_def > "$scratch/bare.def"
expect "no spares" "no spare SDFHx1" "$scratch/bare.def" --lef $case_lef

grep -v spare_01_ $case_def | grep -v 'spare_00_ao22' > "$scratch/one_kind.def"
expect "one kind gone" "no spare AO22x1" "$scratch/one_kind.def" --lef $case_lef

# A spare that drives a net of its own is used, and no longer counts.
grep -v 'spare_01_ao22' $case_def | sed 's/^END DESIGN$//' > "$scratch/used.def"
printf 'NETS 1 ;\n    - patch ( spare_00_ao22_0 Y ) ( spare_00_nand2_0 A ) + USE SIGNAL ;\nEND NETS\nEND DESIGN\n' >> "$scratch/used.def"
expect "used spare" "no spare AO22x1" "$scratch/used.def" --lef $case_lef

sed 's/\(spare_01_inv_1 [^ ]* + PLACED\) (/\1/' $case_def > "$scratch/unparsed.def"
expect "unparsed component" "unparsed component spare_01_inv_1" "$scratch/unparsed.def" --lef $case_lef

sed 's/^ROW ROW_3 core 0 810 FS DO 400/ROW ROW_3 core 0 810 FS DO many/' $case_def > "$scratch/row.def"
expect "unparsed row" "unparsed ROW" "$scratch/row.def" --lef $case_lef

sed 's/u_ram ram /u_ram rom /' $case_def > "$scratch/master.def"
expect "unknown master" "component u_ram, no LEF for rom" "$scratch/master.def" --lef $case_lef

head -n 30 $case_def > "$scratch/cut.def"
expect "cut short" "no END COMPONENTS" "$scratch/cut.def" --lef $case_lef

expect "reach over limit" "SDFHx1 reaches 9.04 um, above 9" $case_def --lef $case_lef --max-um 9
expect "missing DEF" "no DEF" "$scratch/none.def" --lef $case_lef
expect "missing LEF" "no LEF" $case_def --lef "$scratch/none.lef"

[ $status -eq 0 ] && echo "spare_reach: PASS, every damaged input failed the check"
exit $status
