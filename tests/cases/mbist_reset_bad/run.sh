#!/usr/bin/env bash
# ======================================================================
# run.sh
# MBIST reset test on the planted memory clock fault
# ======================================================================
# Usage: tests/cases/mbist_reset_bad/run.sh [RTL_DIR]
set -uo pipefail
cd "$(dirname "$0")/../../.."

fail() {
    echo "mbist_reset_bad: $*"
    echo "MBIST RESET CASES FAIL"
    exit 1
}

rtl_source="${1:-rtl}"
work=build/mbist_reset_cases/memory_clock_cut
patch_file=tests/cases/mbist_reset_bad/memory_clock_cut.patch
message="A_BIST_EN 1 to 0 with A_MEN"

command -v patch > /dev/null || fail "patch not found"
[ -f "$patch_file" ] || fail "$patch_file not found"
[ -f "$rtl_source/fdn_core.sv" ] || fail "$rtl_source/fdn_core.sv not found"
rm -rf "$work"
mkdir -p "$work" || fail "work folder $work cannot be made"
cp -r "$rtl_source" "$work/rtl" || fail "$rtl_source cannot be copied"

# ----------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------
patch -p1 --forward --batch -d "$work" < "$patch_file" > "$work/patch.log" 2>&1 \
    || { cat "$work/patch.log"; fail "the patch does not apply to $rtl_source"; }
diff -q "$rtl_source/fdn_core.sv" "$work/rtl/fdn_core.sv" > /dev/null && fail "the patch changed nothing"

MBIST_RESET_WORK="$work/check" tests/mbist_reset/run.sh "$work/rtl" > "$work/check.log" 2>&1
status=$?

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
# Every error in the runs' logs must be a select check of the SRAM models
logs=("$work"/check/logs/lanes*.log)
[ -f "${logs[0]}" ] || { tail -5 "$work/check.log"; fail "the test wrote no run log"; }
caught=$(grep -l "$message" "${logs[@]}" | wc -l)
others=$(grep -h "^ERROR\|^FATAL\|^MBIST RESET ERROR" "${logs[@]}" \
    | grep -v "^ERROR: [^ ]*sram_model.v:[0-9]*: [^ ]*: [AB]_BIST_EN [01] to [01] with ")
if [ "$status" -eq 1 ] && [ "$(tail -1 "$work/check.log")" = "MBIST RESET FAIL" ] \
        && [ "$caught" -gt 0 ] && [ -z "$others" ]; then
    echo "mbist_reset_bad: failed as expected, '$message' in $caught of ${#logs[@]} runs"
    grep "^FAIL \|^mbist_reset: \|^MBIST RESET " "$work/check.log" | sed 's/^/  /'
    echo "MBIST RESET CASES PASS"
    exit 0
fi
echo "mbist_reset_bad: expected failures of the SRAM models' select check alone, exit $status, log $work/check.log"
echo "$others" | head -10 | sed 's/^/  /'
grep "^FAIL \|^mbist_reset: \|^MBIST RESET " "$work/check.log" | head -20 | sed 's/^/  /'
echo "MBIST RESET CASES FAIL"
exit 1
