#!/usr/bin/env bash
# ======================================================================
# reset_xcheck.sh
# Four-state Icarus run of control outputs after reset
# ======================================================================
# Usage: scripts/reset_xcheck.sh [RTL_DIR]
# XCHECK_WORK names another work folder (default build/xcheck).
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir="${1:-rtl}"
work="${XCHECK_WORK:-build/xcheck}"
mkdir -p "$work"
cell_dir="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
cells="$cell_dir/sg13g2_stdcell.v $cell_dir/sg13g2_udp.v"
for file in $cells; do [ -f "$file" ] || { echo "XCHECK FAIL: kit cell model $file not found"; exit 1; }; done

# Kit cells come from the kit's models, macros from the project's own.
iverilog -g2012 -o "$work/xcheck.vvp" -s fdn_core_xcheck_tb \
    tests/xcheck/fdn_core_xcheck_tb.sv "$rtl_dir"/*.sv tb/models/*.v $cells \
    > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; echo "XCHECK FAIL: compile"; exit 1; }

timeout 600 vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1 || true
cat "$work/run.log"
grep -q "^XCHECK PASS" "$work/run.log" || { echo "XCHECK FAIL: see $work/run.log"; exit 1; }
