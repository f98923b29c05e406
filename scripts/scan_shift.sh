#!/usr/bin/env bash
# ======================================================================
# scan_shift.sh
# Scan shift simulation of the stitched netlist
# ======================================================================
# Usage: scripts/scan_shift.sh [NETLIST | DATABASE.odb]
# The netlist is written from a database argument, or from
# $FLOW_BUILD/3_place.odb without one. The chain report is
# $FLOW_BUILD/scan_chains.txt in every case.
# SCAN_SHIFT_VCD=FILE dumps the last shift cycles of the run to FILE, and
# SCAN_SHIFT_WORK names another work folder.
set -euo pipefail
cd "$(dirname "$0")/.."

build_dir="${FLOW_BUILD:-build/flow}"
work="${SCAN_SHIFT_WORK:-build/scan_shift}"
chains="$build_dir/scan_chains.txt"
threads="${FLOW_THREADS:-6}"
liberty="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
fail() { echo "SCAN SHIFT FAIL: $*"; exit 1; }

mkdir -p "$work"
[ -f "$chains" ] || fail "chain report $chains not found"
[ -f "$liberty" ] || fail "kit Liberty $liberty not found"

# Netlist
input="${1:-$build_dir/3_place.odb}"
if [[ "$input" == *.odb ]]; then
    [ -f "$input" ] || fail "database $input not found"
    netlist="$work/fdn_core_scan.v"
    echo "read_db $input; write_verilog $netlist" > "$work/write_netlist.tcl"
    openroad -exit -no_init -no_splash -threads "$threads" "$work/write_netlist.tcl" \
        > "$work/write_netlist.log" 2>&1 || { tail "$work/write_netlist.log"; fail "write_verilog"; }
else
    netlist="$input"
    [ -f "$netlist" ] || fail "netlist $netlist not found"
fi

# Cell models from the kit's Liberty, without timing. The clock gate has
# none there and comes from the testbench's folder.
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
    > "$work/cells.log" 2>&1 || { cat "$work/cells.log"; fail "cell models"; }

# Waveform of the netlist's own nets. Verilator 5.046 stops with an internal
# error in V3Localize when it traces this design, so the testbench and
# unpacked arrays stay out of the trace and every signal is kept public.
# The traced model is compiled at -O0, because at -O1 its compile takes
# about four times as long. Nets whose names begin with an underscore or
# hold a dot are not traced.
trace=()
plusargs=()
optimize=-O1
if [ -n "${SCAN_SHIFT_VCD:-}" ]; then
    printf '%s\n' '`verilator_config' 'tracing_off -scope "scan_shift_tb"' \
        'tracing_on -scope "scan_shift_tb.dut" -levels 1' > "$work/trace.vlt"
    trace=(--trace --trace-max-array 1 --public-flat-rw "$work/trace.vlt")
    plusargs=(+vcd="$SCAN_SHIFT_VCD")
    optimize=-O0
fi

verilator --binary --timing -j "$threads" --top-module scan_shift_tb "${trace[@]}" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-LATCH \
    --timescale 1ns/1ps -CFLAGS "$optimize" --Mdir "$work/obj" -o scan_shift \
    tests/scan_shift/scan_shift_tb.sv tests/scan_shift/sg13g2_slgcp_1.v \
    tests/scan_shift/sram_stubs.v "$work/cells.v" "$netlist" \
    > "$work/compile.log" 2>&1 || { tail -30 "$work/compile.log"; fail "compile"; }

start=$(date +%s)
timeout 1800 "$work/obj/scan_shift" +chains="$chains" +verilator+rand+reset+2 +verilator+seed+1 "${plusargs[@]}" \
    > "$work/run.log" 2>&1 || true
echo "scan_shift: run took $(( $(date +%s) - start )) s" >> "$work/run.log"
cat "$work/run.log"
grep -q "^SCAN SHIFT PASS" "$work/run.log" || fail "see $work/run.log"
