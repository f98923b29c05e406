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

build_dir="${FLOW_BUILD:-build/flow}"
database="${1:-$build_dir/3_place.odb}"
spef="${2:-}"
chains="${TIMED_CHAINS:-$(dirname "$database")/scan_chains.txt}"
corner="${TIMED_CORNER:-slow}"
select="${TIMED_SELECT:-min}"
work="${TIMED_WORK:-build/timedsim/scan_shift}"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
fail() { echo "SCAN SHIFT TIMED FAIL: $*"; exit 1; }

for tool in openroad python3 iverilog vvp; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
mkdir -p "$work"
rm -f "$work"/*.log
[ -f "$database" ] || fail "database $database not found"
[ -f "$chains" ] || fail "chain report $chains not found"
[ -z "$spef" ] || [ -f "$spef" ] || fail "SPEF $spef not found"
for file in "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"; do
    [ -f "$file" ] || fail "kit model $file not found"
done
srams=""
for macro in RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist; do
    [ -f "$kit/sg13g2_sram/verilog/$macro.v" ] || fail "kit model $macro.v not found"
    srams="$srams $kit/sg13g2_sram/verilog/$macro.v"
done

case "$(basename "$database")" in
    [123]_*) ideal=1 ;;
    *)       ideal=0 ;;
esac

# ----------------------------------------------------------------------
# Netlist and delays in shift mode
# ----------------------------------------------------------------------
cp "$database" "$work/design.odb"
cp "$chains" "$work/scan_chains.txt"
if [ -n "$spef" ]; then
    cp "$spef" "$work/design.spef"
fi
start=$(date +%s)
TIMED_ODB="$work/design.odb" TIMED_SPEF="${spef:+$work/design.spef}" TIMED_SDC=constraints/fdn_core_shift.sdc \
TIMED_CORNER="$corner" TIMED_IDEAL="$ideal" TIMED_OUT="$work" \
    openroad -exit -no_init -no_splash -threads 2 scripts/timed_sdf.tcl > "$work/sdf.log" 2>&1 \
    || { tail -20 "$work/sdf.log"; fail "SDF"; }
grep "^timed_sdf:" "$work/sdf.log"

python3 scripts/timed_netlist.py --sdf "$work/netlist.sdf" --netlist "$work/netlist.v" --out "$work" \
    --select "$select" --models "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" $srams \
    | tee "$work/netlist.log" || fail "timed netlist"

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
