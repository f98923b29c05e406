#!/usr/bin/env bash
# ======================================================================
# scan_shift_timed.sh
# Staggered scan shift through every chain, timed netlist
# ======================================================================
# Usage: scripts/scan_shift_timed.sh [DATABASE [SPEF]]
# Without DATABASE the run takes $FLOW_BUILD/3_place.odb with placement
# parasitics. The chain report is scan_chains.txt beside the database
# unless TIMED_CHAINS names it. TIMED_CORNER and TIMED_SELECT as in
# scripts/timed_reset.sh.
set -euo pipefail
cd "$(dirname "$0")/.."

database="${1:-${FLOW_BUILD:-build/flow}/3_place.odb}"
spef="${2:-}"
chains="${TIMED_CHAINS:-$(dirname "$database")/scan_chains.txt}"
work="${TIMED_WORK:-build/timedsim/scan_shift}"
sdc=constraints/fdn_core_shift.sdc
fail() { echo "SCAN SHIFT TIMED FAIL: $*"; exit 1; }

source scripts/timed_setup.sh

# Testbench compile
iverilog -g2012 -gspecify -o "$work/scan_shift_timed.vvp" -s scan_shift_timed_tb \
    tests/scan_shift_timed/scan_shift_timed_tb.sv "$work/timed_netlist.v" "$work/timed_cells.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$work/compile.log" 2>&1 || { grep -v "Timing checks are not supported" "$work/compile.log" | head -20; fail "compile"; }
echo "scan_shift_timed: netlist, delays and compile took $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------
start=$(date +%s)
timeout 900 vvp -n "$work/scan_shift_timed.vvp" +chains="$work/scan_chains.txt" > "$work/run.log" 2>&1 || true
echo "scan_shift_timed: run took $(( $(date +%s) - start )) s" >> "$work/run.log"
grep -v "^WARNING" "$work/run.log"
grep -q "^SCAN SHIFT TIMED PASS" "$work/run.log" || fail "see $work/run.log"
