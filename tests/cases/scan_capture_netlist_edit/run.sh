#!/usr/bin/env bash
# ======================================================================
# run.sh
# Scan capture check on an edited timed netlist
# ======================================================================
# Passes when scripts/scan_capture.sh fails because the timed response
# differs from zero-delay. Arguments go to the script.
set -uo pipefail
cd "$(dirname "$0")/../../.."

work=build/cases/scan_capture_netlist_edit
log=build/cases/scan_capture_netlist_edit.out
mkdir -p "$work"
SCAN_CAPTURE_EDIT=tests/cases/scan_capture_netlist_edit/edit.sed TIMED_WORK="$work" \
    scripts/scan_capture.sh "$@" > "$log" 2>&1
status=$?
cat "$log"

if [ "$status" -ne 0 ] && grep -q "^SCAN CAPTURE FAIL" "$log" \
    && grep -q "differs from zero-delay in [1-9][0-9]* bits" "$log"; then
    echo "CASE PASS scan_capture_netlist_edit: the check failed on the edited netlist"
    exit 0
fi
echo "CASE FAIL scan_capture_netlist_edit: the check did not fail on the edited netlist"
exit 1
