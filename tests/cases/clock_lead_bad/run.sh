#!/usr/bin/env bash
# ======================================================================
# run.sh
# Memory lead check on a late memory clock pin
# ======================================================================
# Usage: tests/cases/clock_lead_bad/run.sh [DATABASE]
# Runs clock_report.tcl in functional mode at fast on a routed database
# ($FLOW_BUILD/6_final.odb and its fast SPEF by default) with the clock
# wire into u_bank7.u_ram/A_CLK slowed by 0.4 ns. Passes when macro_lead_ns
# fails and no other item does.
set -uo pipefail
cd "$(dirname "$0")/../../.."

case_dir=tests/cases/clock_lead_bad
flow_build="${FLOW_BUILD:-build/flow}"
database="${1:-$flow_build/6_final.odb}"
spef="${CLOCK_SPEF_FAST:-$flow_build/6_final_fast.spef}"
work=build/clock_cases
log="$work/lead_bad.log"
expected=macro_lead_ns

for input in "$database" "$spef" "$case_dir/late_memory_clock.sdc"; do
    [ -r "$input" ] || { echo "clock_lead_bad: $input not found"; exit 2; }
done
command -v openroad > /dev/null || { echo "clock_lead_bad: openroad not found"; exit 2; }
mkdir -p "$work" || exit 2

CLOCK_ODB="$database" CLOCK_MODE=func CLOCK_CORNER=fast CLOCK_SPEF="$spef" \
    CLOCK_SDC="$case_dir/late_memory_clock.sdc" \
    openroad -exit -no_init -no_splash -threads "${CLOCK_THREADS:-2}" scripts/clock_report.tcl > "$log" 2>&1
status=$?

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
failed=$(grep -E '^FAIL ' "$log" | awk '{print $2}' | xargs)
if [ "$status" -eq 1 ] && [ "$failed" = "$expected" ]; then
    echo "clock_lead_bad: failed as expected, $(grep -E "^FAIL +$expected " "$log" | sed 's/^FAIL *//; s/  */ /g')"
    exit 0
fi
echo "clock_lead_bad: expected failure of $expected alone not seen, exit $status, failed items: ${failed:-none}, log $log"
exit 1
