#!/usr/bin/env bash
# ======================================================================
# ir_drop.sh
# Switching activity and static IR drop of the routed block
# ======================================================================
# Usage: scripts/ir_drop.sh
# IR_ODB, IR_SPEF, IR_CONFIG and IR_WORK override the inputs and the work
# folder, and IR_DESIGN names the design description whose RTL and bench
# give the workload (default design.json). The chain report is
# $FLOW_BUILD/scan_chains.txt.
set -euo pipefail
cd "$(dirname "$0")/.."

build_dir="${FLOW_BUILD:-build/flow}"
threads="${FLOW_THREADS:-6}"
work="${IR_WORK:-build/ir_drop}"
fail() { echo "ir_drop: $*"; echo "IR DROP FAIL"; exit 2; }

mkdir -p "$work"
export IR_WORK="$(cd "$work" && pwd)"
export IR_ODB="${IR_ODB:-$build_dir/6_final.odb}"
export IR_SPEF="${IR_SPEF:-$build_dir/6_final.spef}"
export IR_CONFIG="${IR_CONFIG:-signoff/fdn_core.toml}"
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

step() {
    local log="$IR_WORK/$1${2:+_$2}.log"
    IR_STEP="$1" IR_CASE="${2:-}" openroad -exit -no_init -no_splash -threads "$threads" \
        scripts/ir_drop.tcl > "$log" 2>&1 || { tail -20 "$log"; return 1; }
}

# ----------------------------------------------------------------------
# Shift activity
# ----------------------------------------------------------------------
step netlist || fail "netlist step"
FLOW_BUILD="$build_dir" FLOW_THREADS="$threads" SCAN_SHIFT_WORK="$IR_WORK/shift" \
    SCAN_SHIFT_VCD="$IR_WORK/shift.vcd" scripts/scan_shift.sh "$IR_WORK/fdn_core_plain.v" \
    > "$IR_WORK/scan_shift.log" 2>&1 || { tail -20 "$IR_WORK/scan_shift.log"; fail "scan shift run"; }
grep "^SCAN SHIFT PASS\|dumping" "$IR_WORK/scan_shift.log"

# ----------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------
# The RTL testbench's workload run, dumped from time zero to the 16th and
# to the 80th return. Between them lie eight frames of eight slots each,
# after two frames that fill the pipeline.
first_return=16
last_return=80

cat > "$IR_WORK/workload_window.sv" <<'EOF'
module ir_workload_window;
  initial begin
    string path;
    int    last;
    int    returns;

    if (!$value$plusargs("activity=%s", path) || !$value$plusargs("last_return=%d", last)) begin
      $fatal(1, "ir_drop: +activity=FILE and +last_return=N are required");
    end
    $dumpfile(path);
    $dumpvars(0, fdn_core_tb.dut);
    returns = 0;
    forever begin
      @(posedge fdn_core_tb.clk);
      if (fdn_core_tb.aout_valid && fdn_core_tb.aout_ready) begin
        returns++;
        if (returns == last) begin
          $display("ir_drop: return %0d at %0t ps, cycle %0d", returns, $realtime, fdn_core_tb.cycle);
          $finish;
        end
      end
    end
  end
endmodule

bind fdn_core_tb ir_workload_window u_ir_workload_window ();
EOF
printf '%s\n' '`verilator_config' 'tracing_off -scope "fdn_core_tb"' \
    'tracing_on -scope "fdn_core_tb.dut"' > "$IR_WORK/workload.vlt"

# Verilator traces no unpacked array of more than --trace-max-array
# elements, 32 by default. slot_sched's stage arrays have 36, and the
# registers that synthesis names after them (nl, nn, tok_ctx) had no
# waveform: 224 of 6963 registers, under the 99% floor.
design="${IR_DESIGN:-design.json}"
[ -f "$design" ] || fail "design description $design not found"
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
verilator --binary --timing -j "$threads" --top-module fdn_core_tb --trace-saif --trace-max-array 64 \
    "$IR_WORK/workload.vlt" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-LATCH \
    --timescale 1ns/1ps -CFLAGS -O1 --Mdir "$IR_WORK/workload_obj" -o workload \
    $bench "$IR_WORK/workload_window.sv" $rtl_files tb/models/*.v \
    tests/scan_shift/sg13g2_slgcp_1.v "$IR_WORK/shift/cells.v" \
    > "$IR_WORK/workload_compile.log" 2>&1 || { tail -30 "$IR_WORK/workload_compile.log"; fail "workload compile"; }

for window in first:$first_return last:$last_return; do
    name=${window%%:*}
    returns=${window##*:}
    timeout 600 "$IR_WORK/workload_obj/workload" +test=workload +activity="$IR_WORK/workload_$name.saif" \
        +last_return="$returns" > "$IR_WORK/workload_$name.log" 2>&1 || true
    grep "^ir_drop: return $returns " "$IR_WORK/workload_$name.log" \
        || { tail -20 "$IR_WORK/workload_$name.log"; fail "workload run to return $returns"; }
done

# ----------------------------------------------------------------------
# Power and grid
# ----------------------------------------------------------------------
step power shift || fail "shift power step"
step power workload || fail "workload power step"
grep -h "^ir_drop: .* power\|^ir_drop: .* activity" "$IR_WORK/power_shift.log" "$IR_WORK/power_workload.log"

status=0
IR_STEP=grid openroad -exit -no_init -no_splash -threads "$threads" scripts/ir_drop.tcl \
    > "$IR_WORK/grid.log" 2>&1 || status=$?
grep "^ir_drop: \|^rail \|^VDD \|^VSS \|^IR DROP" "$IR_WORK/grid.log" | grep -v " activity: " || true
if [ $status -eq 0 ] && grep -q "^IR DROP PASS" "$IR_WORK/grid.log"; then
    exit 0
fi
grep -q "^IR DROP FAIL" "$IR_WORK/grid.log" || { tail -20 "$IR_WORK/grid.log"; echo "IR DROP FAIL"; }
exit $(( status == 0 ? 1 : status ))
