#!/usr/bin/env bash
# ======================================================================
# run.sh
# Gating check on a coefficient capture gate enabled late
# ======================================================================
# Usage: tests/cases/gating_late_enable/run.sh [RTL_DIR]
# Copies rtl/ (or RTL_DIR) with the enable of coef_ram's u_capture_gate
# delayed by one register and runs the gating check on it. Passes when the
# check fails on the safety of u_coef.capture_q behind u_coef.u_capture_gate.
# GATING_EXPECTED names the duty table of another RTL.
set -uo pipefail
cd "$(dirname "$0")/../../.."

work=build/gating_cases/late_enable
gate=u_coef.u_capture_gate
register=u_coef.capture_q
rm -rf "$work"
mkdir -p "$work" || exit 2
rtl_source="${1:-rtl}"
cp -r "$rtl_source" "$work/rtl" || exit 2

sed -i -e '/^  clk_gate u_capture_gate (/i\  logic read_late_q;\n  always_ff @(posedge clk) read_late_q <= read_q;\n' \
    -e '/clk_gate u_capture_gate (/,/);/ s/\.enable  (read_q)/.enable  (read_late_q)/' "$work/rtl/coef_ram.sv"
if ! grep -q "enable  (read_late_q)" "$work/rtl/coef_ram.sv"; then
    echo "gating_late_enable: the enable of u_capture_gate was not found in rtl/coef_ram.sv"
    exit 1
fi
diff "$rtl_source/coef_ram.sv" "$work/rtl/coef_ram.sv"

GATING_WORK="$work/check" tests/gating/gating_check.sh "$work/rtl" > "$work/check.log" 2>&1
status=$?

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
# The late capture also breaks the function, so the bench and duty items
# may fail beside it.
safety=$(grep "^FAIL safety: gate $gate register $register " "$work/check.log")
if [ "$status" -eq 1 ] && grep -q "^GATING CHECK FAIL" "$work/check.log" && [ -n "$safety" ]; then
    echo "gating_late_enable: failed as expected"
    grep "GATING CLOSED LOAD .* gate $gate " "$work/check.log" | head -6 | sed 's/^ */  /'
    grep "^FAIL \|^GATING CHECK " "$work/check.log" | head -30 | sed 's/^/  /'
    exit 0
fi
echo "gating_late_enable: expected the safety failure of $register behind $gate, exit $status, log $work/check.log"
grep "^FAIL \|^GATING CHECK " "$work/check.log" | head -20 | sed 's/^/  /'
exit 1
