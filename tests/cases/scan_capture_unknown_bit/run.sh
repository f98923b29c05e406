#!/usr/bin/env bash
# ======================================================================
# run.sh
# Scan capture check on a load with one unknown bit
# ======================================================================
# Passes when scripts/scan_capture.sh fails on an unknown bit in a read
# capture register. Arguments go to the script.
set -uo pipefail
cd "$(dirname "$0")/../../.."

work=build/cases/scan_capture_unknown_bit
log=build/cases/scan_capture_unknown_bit.out
mkdir -p "$work"
SCAN_CAPTURE_PATTERNS=tests/cases/scan_capture_unknown_bit/patterns.txt TIMED_WORK="$work" \
    scripts/scan_capture.sh "$@" > "$log" 2>&1
status=$?
cat "$log"

if [ "$status" -ne 0 ] && grep -q "^SCAN CAPTURE FAIL" "$log" \
    && grep -q "unknown, [1-9][0-9]* of them in read capture registers" "$log"; then
    echo "CASE PASS scan_capture_unknown_bit: the check failed on the unknown bit"
    exit 0
fi
echo "CASE FAIL scan_capture_unknown_bit: the check did not fail on the unknown bit"
exit 1
