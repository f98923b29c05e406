#!/usr/bin/env bash
# ======================================================================
# run.sh
# MBIST status reset test on the planted fail flag fault
# ======================================================================
# Usage: tests/cases/mbist_status_reset_bad/run.sh [RTL_DIR]
set -uo pipefail
cd "$(dirname "$0")/../../.."

fail() {
    echo "mbist_status_reset_bad: $*"
    echo "MBIST STATUS RESET CASES FAIL"
    exit 1
}

rtl_source="${1:-rtl}"
work=build/mbist_status_reset_cases/fail_flags_reset
patch_file=tests/cases/mbist_status_reset_bad/fail_flags_reset.patch
message="MBIST_STATUS 0002, done without fail"

command -v patch > /dev/null || fail "patch not found"
[ -f "$patch_file" ] || fail "$patch_file not found"
[ -f "$rtl_source/jtag_tap.sv" ] || fail "$rtl_source/jtag_tap.sv not found"
rm -rf "$work"
mkdir -p "$work" || fail "work folder $work cannot be made"
cp -r "$rtl_source" "$work/rtl" || fail "$rtl_source cannot be copied"

# ----------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------
patch -p1 --forward --batch -d "$work" < "$patch_file" > "$work/patch.log" 2>&1 \
    || { cat "$work/patch.log"; fail "the patch does not apply to $rtl_source"; }
diff -q "$rtl_source/jtag_tap.sv" "$work/rtl/jtag_tap.sv" > /dev/null && fail "the patch changed nothing"

MBIST_STATUS_RESET_WORK="$work/check" tests/mbist_status_reset/run.sh "$work/rtl" > "$work/check.log" 2>&1
status=$?

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
# The test prints its first errors only, so they are counted in its logs
run_log="$work/check/all.log"
[ -f "$run_log" ] || { tail -5 "$work/check.log"; fail "the test wrote no run log"; }
caught=$(grep -c "$message" "$run_log")
others=$(grep "^ERROR\|^FATAL\|^MBIST STATUS RESET ERROR" "$run_log" | grep -v "$message")
if [ "$status" -eq 1 ] && [ "$(tail -1 "$work/check.log")" = "MBIST STATUS RESET FAIL" ] \
        && [ "$caught" -gt 0 ] && [ -z "$others" ]; then
    echo "mbist_status_reset_bad: failed as expected, $caught captures of done without fail"
    grep "^mbist_status_reset: \|^MBIST STATUS RESET " "$work/check.log" | sed 's/^/  /'
    echo "MBIST STATUS RESET CASES PASS"
    exit 0
fi
echo "mbist_status_reset_bad: expected captures of done without fail alone, exit $status, log $work/check.log"
echo "$others" | head -10 | sed 's/^/  /'
grep "^FAIL \|^mbist_status_reset: \|^MBIST STATUS RESET " "$work/check.log" | head -20 | sed 's/^/  /'
echo "MBIST STATUS RESET CASES FAIL"
exit 1
