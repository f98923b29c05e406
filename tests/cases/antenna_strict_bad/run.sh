#!/usr/bin/env bash
# ======================================================================
# run.sh
# Strict antenna check on a gate with a long wire
# ======================================================================
# Usage: tests/cases/antenna_strict_bad/run.sh
set -uo pipefail
cd "$(dirname "$0")/../../.."

case_dir=tests/cases/antenna_strict_bad
work=build/antenna_strict_cases
python="${PYTHON_EXE:-python3}"

# ----------------------------------------------------------------------
# Layouts and expected rules
# ----------------------------------------------------------------------
# The diode joined only on Metal4 does not shield the Metal3 wire, which
# the kit's own deck lets pass.
layouts=(antenna_bad antenna_diode_m1 antenna_diode_m4)
declare -A expected=(
    [antenna_bad]="Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2"
    [antenna_diode_m1]=""
    [antenna_diode_m4]="Ant.b_Metal3 Ant.b_Metal4 Ant.b_Metal5 Ant.b_TopMetal1 Ant.b_TopMetal2"
)

rm -rf "$work"
mkdir -p "$work" || exit 2
"$python" $case_dir/make_layouts.py "$work" || { echo "antenna_strict_bad: layouts not written"; exit 2; }

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
start=$SECONDS
missed=0
for name in "${layouts[@]}"; do
    log="$work/$name.log"
    ANTENNA_WORK="$work/$name" ANTENNA_THREADS=2 scripts/antenna_strict.sh "$work/$name.gds" "$name" > "$log" 2>&1
    status=$?
    failed=$(sed -n 's/^Failed rules  *//p' "$log")
    verdict=$(tail -1 "$log")
    if [ -n "${expected[$name]}" ]; then
        want_status=1
        want_verdict="ANTENNA STRICT FAIL"
    else
        want_status=0
        want_verdict="ANTENNA STRICT PASS"
    fi

    if [ $status -eq $want_status ] && [ "$verdict" = "$want_verdict" ] && [ "$failed" = "${expected[$name]}" ]; then
        if [ -n "$failed" ]; then
            worst=$(sed -n '/^Markers/,$p' "$log" | awk -v rule="${failed%% *}" '$1 == rule { print $1, "ratio", $5, "limit", $6; exit }')
            echo "antenna_strict_bad: $name failed as expected, $worst"
        else
            echo "antenna_strict_bad: $name passed as expected"
        fi
    else
        echo "antenna_strict_bad: $name gave exit $status, rules '${failed}', expected '${expected[$name]}', log $log"
        missed=1
    fi
done
echo "antenna_strict_bad: $((SECONDS - start)) s for ${#layouts[@]} layouts"

if [ $missed -ne 0 ]; then
    echo "ANTENNA STRICT CASES FAIL"
    exit 1
fi
echo "ANTENNA STRICT CASES PASS"
