#!/usr/bin/env bash
# ======================================================================
# scan_capture.sh
# Scan capture on the final netlist, timed against zero-delay
# ======================================================================
# Usage: scripts/scan_capture.sh [DATABASE [SPEF]]
# Without arguments the run takes $FLOW_BUILD/6_final.odb and
# 6_final.spef. The chain report is scan_chains.txt beside the database
# unless TIMED_CHAINS names it. TIMED_CORNER and TIMED_SELECT as in
# scripts/timed_reset.sh. SCAN_CAPTURE_PATTERNS=FILE loads FILE in place of
# the seeded patterns, and SCAN_CAPTURE_EDIT=FILE applies the sed script
# FILE to the timed netlist alone.
set -euo pipefail
cd "$(dirname "$0")/.."

build_dir="${FLOW_BUILD:-build/flow}"
if [ $# -eq 0 ]; then
    set -- "$build_dir/6_final.odb" "$build_dir/6_final.spef"
fi
database="$1"
spef="${2:-}"
chains="${TIMED_CHAINS:-$(dirname "$database")/scan_chains.txt}"
work="${TIMED_WORK:-build/timedsim/scan_capture}"
sdc=constraints/fdn_core_shift.sdc
fail() { echo "SCAN CAPTURE FAIL: $*"; exit 1; }

command -v yosys > /dev/null || fail "yosys not found"
source scripts/timed_setup.sh

# ----------------------------------------------------------------------
# Patterns and models
# ----------------------------------------------------------------------
patterns="${SCAN_CAPTURE_PATTERNS:-}"
if [ -z "$patterns" ]; then
    patterns="$work/patterns.txt"
    python3 scripts/scan_patterns.py --chains "$work/scan_chains.txt" --out "$patterns" --patterns 6 --seed 1 \
        || fail "patterns"
fi
[ -f "$patterns" ] || fail "pattern file $patterns not found"

if [ -n "${SCAN_CAPTURE_EDIT:-}" ]; then
    [ -f "$SCAN_CAPTURE_EDIT" ] || fail "netlist edit $SCAN_CAPTURE_EDIT not found"
    cp "$work/timed_netlist.v" "$work/timed_netlist.unedited.v"
    sed -i -f "$SCAN_CAPTURE_EDIT" "$work/timed_netlist.v"
    ! cmp -s "$work/timed_netlist.v" "$work/timed_netlist.unedited.v" || fail "$SCAN_CAPTURE_EDIT changes nothing"
    echo "scan_capture: timed netlist edited by $SCAN_CAPTURE_EDIT"
    diff "$work/timed_netlist.unedited.v" "$work/timed_netlist.v" | grep "^[<>]" | head -4 || true
    rm "$work/timed_netlist.unedited.v"
fi

# Zero-delay cells from the kit's Liberty, and the clock gate, which has
# no function there, from the scan shift testbench's folder
liberty="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
[ -f "$liberty" ] || fail "kit Liberty $liberty not found"
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
    > "$work/cells.log" 2>&1 || { cat "$work/cells.log"; fail "cell models"; }

# ----------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------
# Both runs use the kit's memory models. Their outputs reach only the read
# capture registers, which load their scan input in test_mode.
behavioral=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
            "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
iverilog -g2012 -o "$work/zero_delay.vvp" -s scan_capture_tb tests/scan_capture/scan_capture_tb.sv \
    tests/scan_shift/sg13g2_slgcp_1.v "$work/cells.v" $srams "${behavioral[@]}" "$work/netlist.v" \
    > "$work/compile_zero_delay.log" 2>&1 \
    || { grep -v "Timing checks are not supported" "$work/compile_zero_delay.log" | head -20; fail "zero-delay compile"; }
iverilog -g2012 -gspecify -o "$work/timed.vvp" -s scan_capture_tb tests/scan_capture/scan_capture_tb.sv \
    "$work/timed_netlist.v" "$work/timed_cells.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "${behavioral[@]}" \
    > "$work/compile_timed.log" 2>&1 \
    || { grep -v "Timing checks are not supported" "$work/compile_timed.log" | head -20; fail "timed compile"; }
echo "scan_capture: netlist, delays and compile took $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------
run() {
    local name="$1"
    local begin=$(date +%s)
    # The simulator's own warnings go to a file of their own: written into
    # the same file, one split a response line in run 20's timed run.
    timeout 1800 vvp -n "$work/$name.vvp" +chains="$work/scan_chains.txt" +patterns="$patterns" \
        < /dev/null > "$work/$name.log" 2> "$work/$name.err" || true
    echo "scan_capture: run $name took $(( $(date +%s) - begin )) s" >> "$work/$name.log"
}

run zero_delay &
run timed &
wait
for name in zero_delay timed; do
    grep -h "^scan_capture:" "$work/$name.log" | sed "s/^scan_capture:/scan_capture: $name,/"
    grep -q "^scan_capture: done" "$work/$name.log" || fail "$name run did not finish, see $work/$name.log"
done

python3 scripts/scan_response.py --chains "$work/scan_chains.txt" --patterns "$patterns" \
    --reference "$work/zero_delay.log" --timed "$work/timed.log" | tee "$work/result.log"
grep -q "^SCAN CAPTURE PASS" "$work/result.log" || exit 1
