#!/usr/bin/env bash
# ======================================================================
# run.sh
# Floorplan check on a core that stands too close to the die's west edge
# ======================================================================
# Usage: tests/cases/floorplan_margin_bad/run.sh [DATABASE]
# Copies a placed database ($FLOW_BUILD/3_place.odb by default) with the
# core's west margin cut from two sites to one, and runs
# scripts/check_floorplan.tcl on the copy. Passes when core_margin fails
# and no other item does.
set -uo pipefail
cd "$(dirname "$0")/../../.."

case_dir=tests/cases/floorplan_margin_bad
flow_build="${FLOW_BUILD:-build/flow}"
database="${1:-$flow_build/3_place.odb}"
work=build/floorplan_cases
copy="$work/narrow_west_margin.odb"
log="$work/narrow_west_margin.log"
expected=core_margin

for input in "$database" "$flow_build/floorplan.txt" "$case_dir/narrow_west_margin.tcl"; do
    [ -r "$input" ] || { echo "floorplan_margin_bad: $input not found"; exit 2; }
done
command -v openroad > /dev/null || { echo "floorplan_margin_bad: openroad not found"; exit 2; }
mkdir -p "$work" || exit 2
rm -f "$copy"

CASE_ODB="$database" CASE_OUT="$copy" \
    openroad -exit -no_init -no_splash "$case_dir/narrow_west_margin.tcl" > "$work/narrow_west_margin_copy.log" 2>&1
if [ ! -s "$copy" ]; then
    echo "floorplan_margin_bad: copy not written, see $work/narrow_west_margin_copy.log"
    exit 2
fi

CHECK_ODB="$copy" FLOW_BUILD="$flow_build" \
    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > "$log" 2>&1
status=$?

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
failed=$(grep -E '^FAIL ' "$log" | awk '{print $2}' | xargs)
if [ "$status" -eq 1 ] && [ "$failed" = "$expected" ]; then
    echo "floorplan_margin_bad: failed as expected, $(grep -E "^FAIL +$expected " "$log" | sed 's/^FAIL *//; s/  */ /g')"
    exit 0
fi
echo "floorplan_margin_bad: expected failure of $expected alone not seen, exit $status, failed items: ${failed:-none}, log $log"
exit 1
