#!/usr/bin/env bash
# ======================================================================
# run.sh
# Gating check on a state capture gate held open
# ======================================================================
# Usage: tests/cases/gating_always_open/run.sh [RTL_DIR]
# Copies rtl/ (or RTL_DIR) with the enable of state_ram's u_capture_gate
# tied to 1 and runs the gating check on it. Passes when the duty of
# u_state.u_capture_gate fails and no other item does. GATING_EXPECTED
# names the duty table of another RTL.
set -uo pipefail
cd "$(dirname "$0")/../../.."

work=build/gating_cases/always_open
gate=u_state.u_capture_gate
rm -rf "$work"
mkdir -p "$work" || exit 2
rtl_source="${1:-rtl}"
cp -r "$rtl_source" "$work/rtl" || exit 2

sed -i '/clk_gate u_capture_gate (/,/);/ s/\.enable  (read_q)/.enable  (1'"'"'b1)/' "$work/rtl/state_ram.sv"
if diff -q "$rtl_source/state_ram.sv" "$work/rtl/state_ram.sv" > /dev/null; then
    echo "gating_always_open: the enable of u_capture_gate was not found in rtl/state_ram.sv"
    exit 1
fi
diff "$rtl_source/state_ram.sv" "$work/rtl/state_ram.sv"

GATING_WORK="$work/check" tests/gating/gating_check.sh "$work/rtl" > "$work/check.log" 2>&1
status=$?

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
duty=$(grep "^FAIL duty: gate $gate open at" "$work/check.log")
others=$(grep "^FAIL " "$work/check.log" | grep -v "^FAIL duty: gate $gate ")
if [ "$status" -eq 1 ] && grep -q "^GATING CHECK FAIL" "$work/check.log" && [ -n "$duty" ] && [ -z "$others" ]; then
    echo "gating_always_open: failed as expected"
    grep "^  $gate \|^FAIL \|^GATING CHECK " "$work/check.log" | sed 's/^/  /'
    exit 0
fi
echo "gating_always_open: expected the duty failure of $gate alone, exit $status, log $work/check.log"
grep "^FAIL \|^GATING CHECK " "$work/check.log" | head -20 | sed 's/^/  /'
exit 1
