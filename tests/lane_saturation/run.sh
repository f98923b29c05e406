#!/usr/bin/env bash
# ======================================================================
# run.sh
# Lane accumulator saturation test, build and run
# ======================================================================
# Usage: tests/lane_saturation/run.sh [RTL_DIR]
# LANE_SATURATION_WORK names another work folder.
set -uo pipefail
cd "$(dirname "$0")/../.."

# A run that cannot be judged exits 2, a failed check 1
fail() {
    echo "lane_saturation: $*"
    echo "LANE SATURATION FAIL"
    exit 2
}

rtl_dir="${1:-rtl}"
work="${LANE_SATURATION_WORK:-build/lane_saturation}"
start=$(date +%s)

for tool in python3 verilator make timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
sources=(tests/scan_shift/sg13g2_slgcp_1.v "$rtl_dir/clk_gate.sv" "$rtl_dir/mac_lane.sv"
         tests/lane_saturation/mac_lane_saturation_tb.sv)
for file in "${sources[@]}" tests/lane_saturation/lane_cases.py model/fdn_model.py; do
    [ -f "$file" ] || fail "$file not found"
done
rm -rf "$work"
mkdir -p "$work" || fail "work folder $work cannot be made"

# ----------------------------------------------------------------------
# Cases from the reference model
# ----------------------------------------------------------------------
python3 tests/lane_saturation/lane_cases.py --out "$work/cases.txt" > "$work/cases.log" 2>&1 \
    || { cat "$work/cases.log"; fail "the case generator failed"; }
cat "$work/cases.log"
expected=$(sed -n 's/^checks \([0-9][0-9]*\)$/\1/p' "$work/cases.log")
[ -n "$expected" ] && [ "$expected" -gt 0 ] || fail "the case generator gave no count of checks"

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------
timeout 300 verilator --binary --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module mac_lane_saturation_tb --Mdir "$work/obj" -o lane_tb -j 4 -CFLAGS -O1 \
    "${sources[@]}" > "$work/verilator.log" 2>&1 \
    || { grep -m 20 "%Error" "$work/verilator.log"; fail "the testbench did not build"; }
[ -x "$work/obj/lane_tb" ] || fail "the build wrote no executable"

# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------
timeout 60 "$work/obj/lane_tb" +cases="$work/cases.txt" < /dev/null > "$work/run.log" 2>&1
status=$?
grep "^FAIL " "$work/run.log" | head -20
grep "^lane_saturation: " "$work/run.log"
echo "lane_saturation: $(( $(date +%s) - start )) s in all"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
summary=$(grep -E "^lane_saturation: [0-9]+ passed, [0-9]+ failed$" "$work/run.log" | tail -1)
[ -n "$summary" ] || fail "the run ended with status $status and no count of checks"
passed=$(echo "$summary" | sed -E 's/^lane_saturation: ([0-9]+) passed.*/\1/')
failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed$/\1/')
[ $(( passed + failed )) -eq "$expected" ] \
    || fail "the run made $(( passed + failed )) checks, the cases hold $expected"
if [ "$failed" -eq 0 ] && [ "$status" -eq 0 ]; then
    echo "LANE SATURATION PASS"
    exit 0
fi
[ "$failed" -gt 0 ] || fail "the run ended with status $status after all checks passed"
echo "LANE SATURATION FAIL"
exit 1
