#!/usr/bin/env bash
# ======================================================================
# run.sh
# MBIST clear test on the planted RATE fault
# ======================================================================
# Usage: tests/cases/mbist_clear_bad/run.sh [RTL_DIR]
set -uo pipefail
cd "$(dirname "$0")/../../.."

fail() {
    echo "mbist_clear_bad: $*"
    echo "MBIST CLEAR CASES FAIL"
    exit 1
}

rtl_source="${1:-rtl}"
work=build/mbist_clear_cases/rate_after_run
patch_file=tests/cases/mbist_clear_bad/rate_after_run.patch
message="after the run, expected .* with RATE 0$"

command -v patch > /dev/null || fail "patch not found"
[ -f "$patch_file" ] || fail "$patch_file not found"
[ -f "$rtl_source/ain_rx.sv" ] || fail "$rtl_source/ain_rx.sv not found"
rm -rf "$work"
mkdir -p "$work" || fail "work folder $work cannot be made"
cp -r "$rtl_source" "$work/rtl" || fail "$rtl_source cannot be copied"

# ----------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------
patch -p1 --forward --batch -d "$work" < "$patch_file" > "$work/patch.log" 2>&1 \
    || { cat "$work/patch.log"; fail "the patch does not apply to $rtl_source"; }
diff -q "$rtl_source/ain_rx.sv" "$work/rtl/ain_rx.sv" > /dev/null && fail "the patch changed nothing"

MBIST_CLEAR_WORK="$work/check" tests/mbist_clear/run.sh "$work/rtl" > "$work/check.log" 2>&1
status=$?

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
# Only returns that show RATE at 1 after the run may fail
run_log="$work/check/run.log"
[ -f "$run_log" ] || { tail -5 "$work/check.log"; fail "the test wrote no run log"; }
errors=$(grep "^ERROR\|^FATAL\|^MBIST CLEAR ERROR" "$run_log")
caught=$(echo "$errors" | grep -c "$message")
others=$(echo "$errors" | grep -v "$message")
if [ "$status" -eq 1 ] && [ "$(tail -1 "$work/check.log")" = "MBIST CLEAR FAIL" ] \
        && [ "$caught" -gt 0 ] && [ -z "$others" ]; then
    echo "mbist_clear_bad: failed as expected, $caught errors of RATE not 0 after the run"
    grep "^mbist_clear: \|^FAIL \|^MBIST CLEAR " "$work/check.log" | sed 's/^/  /'
    echo "MBIST CLEAR CASES PASS"
    exit 0
fi
echo "mbist_clear_bad: expected errors of RATE not 0 after the run alone, exit $status, log $work/check.log"
echo "$others" | head -10 | sed 's/^/  /'
grep "^FAIL \|^mbist_clear: \|^MBIST CLEAR " "$work/check.log" | head -20 | sed 's/^/  /'
echo "MBIST CLEAR CASES FAIL"
exit 1
