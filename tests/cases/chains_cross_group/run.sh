#!/usr/bin/env bash
# ======================================================================
# run.sh
# Chain check and shift hold on links planted across groups
# ======================================================================
# Usage: tests/cases/chains_cross_group/run.sh [DATABASE]
# DATABASE is the stitched database, $FLOW_BUILD/6_final.odb by default.
# Each planted copy must fail check_chains, and the scan link into a later
# group must fail shift-mode hold; the script fails otherwise.
set -uo pipefail
cd "$(dirname "$0")/../../.."

database="${1:-${FLOW_BUILD:-build/flow}/6_final.odb}"
work="${PLANT_WORK:-build/chains_cross_group}"
case_dir=tests/cases/chains_cross_group
openroad_run=(openroad -exit -no_init -no_splash -threads 2)

mkdir -p "$work" || exit 2
[ -f "$database" ] || { echo "chains_cross_group: database $database not found"; exit 2; }

missed=0
for kind in clock scan; do
    if ! PLANT_ODB="$database" PLANT_OUT="$work/$kind.odb" PLANT_KIND=$kind \
        "${openroad_run[@]}" $case_dir/plant.tcl > "$work/$kind.plant.log" 2>&1; then
        tail -5 "$work/$kind.plant.log"
        echo "chains_cross_group: $kind not planted"
        exit 2
    fi
    grep '^plant:' "$work/$kind.plant.log"

    CHECK_ODB="$work/$kind.odb" CHECK_REPORT="$work/$kind.rpt" \
        "${openroad_run[@]}" scripts/check_chains.tcl > "$work/$kind.log" 2>&1
    status=$?
    grep -E '^FAIL|^check_chains:|^Error' "$work/$kind.log"
    if [ $status -ne 0 ] && grep -q '^FAIL group_' "$work/$kind.log"; then
        echo "chains_cross_group: $kind caught"
    else
        echo "chains_cross_group: $kind missed (exit $status)"
        missed=1
    fi
done

# Shift-mode hold must fail on the scan link from group 0 into group 1.
for corner in slow fast; do
    PLANT_OUT="$work/scan.odb" PLANT_CORNER=$corner \
        "${openroad_run[@]}" $case_dir/shift_hold.tcl > "$work/hold_$corner.log" 2>&1
    status=$?
    grep -E '^shift_hold:|^Error' "$work/hold_$corner.log"
    if [ $status -ne 0 ] && grep -q '^shift_hold: hold slack -' "$work/hold_$corner.log"; then
        echo "chains_cross_group: shift hold at $corner caught"
    else
        echo "chains_cross_group: shift hold at $corner missed (exit $status)"
        missed=1
    fi
done
exit $missed
