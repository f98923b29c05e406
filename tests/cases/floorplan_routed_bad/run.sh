#!/usr/bin/env bash
# ======================================================================
# run.sh
# Floorplan check on a routed database with a signal wire on TopMetal1
# ======================================================================
# Usage: tests/cases/floorplan_routed_bad/run.sh [DATABASE [PLACED [START]]]
# Copies a routed database ($FLOW_BUILD/6_final.odb by default) with one
# signal wire added on TopMetal1, and runs scripts/check_floorplan.tcl on
# the copy. PLACED and START are the start's placed and final databases
# that a routed database's placed utilization is measured from (default
# $FLOW_BUILD/3_place.odb and DATABASE itself). Passes when signal_layers
# fails and no other item does.
set -uo pipefail
cd "$(dirname "$0")/../../.."

case_dir=tests/cases/floorplan_routed_bad
flow_build="${FLOW_BUILD:-build/flow}"
database="${1:-$flow_build/6_final.odb}"
placed="${2:-$flow_build/3_place.odb}"
start="${3:-$database}"
work="${CASE_WORK:-build/floorplan_cases}"
copy="$work/high_wire.odb"
log="$work/high_wire.log"
expected=signal_layers

for input in "$database" "$placed" "$start" "$flow_build/floorplan.txt" "$case_dir/high_wire.tcl"; do
    [ -r "$input" ] || { echo "floorplan_routed_bad: $input not found"; exit 2; }
done
command -v openroad > /dev/null || { echo "floorplan_routed_bad: openroad not found"; exit 2; }
mkdir -p "$work" || exit 2
rm -f "$copy"

CASE_ODB="$database" CASE_OUT="$copy" \
    openroad -exit -no_init -no_splash "$case_dir/high_wire.tcl" > "$work/high_wire_copy.log" 2>&1
if [ ! -s "$copy" ]; then
    echo "floorplan_routed_bad: copy not written, see $work/high_wire_copy.log"
    exit 2
fi

CHECK_ODB="$copy" CHECK_START_PLACED="$placed" CHECK_START_FINAL="$start" FLOW_BUILD="$flow_build" \
    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > "$log" 2>&1
status=$?
rm -f "$copy"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
failed=$(grep -E '^FAIL ' "$log" | awk '{print $2}' | xargs)
if [ "$status" -eq 1 ] && [ "$failed" = "$expected" ]; then
    echo "floorplan_routed_bad: failed as expected, $(grep -E "^FAIL +$expected " "$log" | sed 's/^FAIL *//; s/  */ /g')"
    exit 0
fi
echo "floorplan_routed_bad: expected failure of $expected alone not seen, exit $status, failed items: ${failed:-none}, log $log"
exit 1
