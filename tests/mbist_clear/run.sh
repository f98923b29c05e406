#!/usr/bin/env bash
# ======================================================================
# run.sh
# MBIST clear test, build and run
# ======================================================================
# Usage: tests/mbist_clear/run.sh [RTL_DIR]
# MBIST_CLEAR_WORK names another work folder.
set -uo pipefail
cd "$(dirname "$0")/../.."

# A run that cannot be judged exits 2, a failed check 1
fail() {
    echo "mbist_clear: $*"
    echo "MBIST CLEAR FAIL"
    exit 2
}

rtl_dir="${1:-rtl}"
work="${MBIST_CLEAR_WORK:-build/mbist_clear}"
start=$(date +%s)

for tool in iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cell_dir="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
cells=("$cell_dir/sg13g2_stdcell.v" "$cell_dir/sg13g2_udp.v")
models=(tb/models/RM_IHPSG13_1P_2048x64_c2_bm_bist.v tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
        tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v tb/models/sram_model.v)
for file in tests/mbist_clear/mbist_clear_tb.sv "$rtl_dir/fdn_core.sv" "${models[@]}" "${cells[@]}"; do
    [ -f "$file" ] || fail "$file not found"
done
rm -rf "$work"
mkdir -p "$work" || fail "work folder $work cannot be made"
log="$work/run.log"

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------
timeout 300 iverilog -g2012 -o "$work/mbist_clear.vvp" -s mbist_clear_tb \
    tests/mbist_clear/mbist_clear_tb.sv "$rtl_dir"/*.sv "${models[@]}" "${cells[@]}" \
    > "$work/compile.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$work/compile.log" | head -20; fail "the testbench did not build"; }
[ -s "$work/mbist_clear.vvp" ] || fail "the build wrote nothing"
echo "mbist_clear: build took $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------
begin=$(date +%s)
timeout 300 vvp -n "$work/mbist_clear.vvp" < /dev/null > "$log" 2>&1
status=$?
echo "mbist_clear: simulation ended with status $status after $(( $(date +%s) - begin )) s"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
# Any error of the SRAM models fails the run, and a run without its end
# line cannot be judged.
grep "^MBIST CLEAR \(run\|slot\) " "$log" | sed 's/^MBIST CLEAR /mbist_clear: /'
echo "mbist_clear: $(( $(date +%s) - start )) s in all"
grep -q "^MBIST CLEAR END: " "$log" \
    || { tail -3 "$log"; fail "the run ended without a verdict, status $status, log $log"; }
[ "$status" -eq 0 ] || fail "the simulator exited with status $status, log $log"
errors=$(grep "^ERROR\|^FATAL\|^MBIST CLEAR ERROR" "$log")
if [ -n "$errors" ] || ! grep -q "^MBIST CLEAR END: pass$" "$log"; then
    echo "$errors" | sed -E 's/^MBIST CLEAR ERROR [0-9.]+ ns: /FAIL /' | head -12
    echo "mbist_clear: $(echo "$errors" | grep -c .) errors, log $log"
    echo "MBIST CLEAR FAIL"
    exit 1
fi
echo "MBIST CLEAR PASS"
