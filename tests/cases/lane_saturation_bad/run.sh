#!/usr/bin/env bash
# ======================================================================
# run.sh
# Lane saturation test on the planted overflow fault
# ======================================================================
# Usage: tests/cases/lane_saturation_bad/run.sh [RTL_DIR]
set -uo pipefail
cd "$(dirname "$0")/../../.."

fail() {
    echo "lane_saturation_bad: $*"
    echo "LANE SATURATION CASES FAIL"
    exit 1
}

rtl_source="${1:-rtl}"
work=build/lane_saturation_cases/overflow_stuck
patch_file=tests/cases/lane_saturation_bad/overflow_stuck.patch

command -v patch > /dev/null || fail "patch not found"
[ -f "$patch_file" ] || fail "$patch_file not found"
[ -f "$rtl_source/mac_lane.sv" ] || fail "$rtl_source/mac_lane.sv not found"
rm -rf "$work"
mkdir -p "$work" || fail "work folder $work cannot be made"
cp -r "$rtl_source" "$work/rtl" || fail "$rtl_source cannot be copied"

# ----------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------
patch -p1 --forward --batch -d "$work" < "$patch_file" > "$work/patch.log" 2>&1 \
    || { cat "$work/patch.log"; fail "the patch does not apply to $rtl_source"; }
diff "$rtl_source/mac_lane.sv" "$work/rtl/mac_lane.sv" && fail "the patch changed nothing"

LANE_SATURATION_WORK="$work/check" tests/lane_saturation/run.sh "$work/rtl" > "$work/check.log" 2>&1
status=$?

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
# The test prints its first failures only, so they are counted in its run log
run_log="$work/check/run.log"
[ -f "$run_log" ] || { tail -5 "$work/check.log"; fail "the test wrote no run log"; }
summary=$(grep -E "^lane_saturation: [0-9]+ passed, [0-9]+ failed$" "$run_log" | tail -1)
high=$(grep -c "^FAIL [a-z0-9_]* high " "$run_log")
low=$(grep -c "^FAIL [a-z0-9_]* low " "$run_log")
others=$(grep "^FAIL " "$run_log" | grep -v "^FAIL [a-z0-9_]* \(high\|low\) ")
if [ "$status" -eq 1 ] && [ "$(tail -1 "$work/check.log")" = "LANE SATURATION FAIL" ] \
        && [ -n "$summary" ] && [ "$high" -gt 0 ] && [ "$low" -gt 0 ] && [ -z "$others" ]; then
    echo "lane_saturation_bad: failed as expected, $high checks in sums over the positive limit and $low over the negative"
    grep "^lane_saturation: \|^LANE SATURATION " "$work/check.log" | sed 's/^/  /'
    echo "LANE SATURATION CASES PASS"
    exit 0
fi
echo "lane_saturation_bad: expected failures of saturating sums alone, exit $status, log $work/check.log"
grep "^FAIL \|^lane_saturation: \|^LANE SATURATION " "$work/check.log" | head -20 | sed 's/^/  /'
echo "LANE SATURATION CASES FAIL"
exit 1
