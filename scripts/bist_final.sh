#!/usr/bin/env bash
# ======================================================================
# bist_final.sh
# MBIST through the TAP on the final netlist
# ======================================================================
# Usage: scripts/bist_final.sh [NETLIST | DATABASE.odb]
# The netlist is written from a database argument, or from
# $FLOW_BUILD/6_final.odb without one. BIST_FINAL_RUNS=FILE takes the runs
# from FILE instead of tests/bist_final/runs.txt, and BIST_FINAL_WORK names
# another work folder. BIST_IDCODE gives the IDCODE that the netlist must
# read, as eight hex digits (default 2FDC00A3, IDCODE version 2).
set -euo pipefail
cd "$(dirname "$0")/.."

build_dir="${FLOW_BUILD:-build/flow}"
work="${BIST_FINAL_WORK:-build/bist_final}"
runs="${BIST_FINAL_RUNS:-tests/bist_final/runs.txt}"
idcode="${BIST_IDCODE:-2FDC00A3}"
fail() { echo "BIST FINAL FAIL: $*"; exit 1; }

for tool in openroad yosys iverilog vvp; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
liberty="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
[ -f "$liberty" ] || fail "kit Liberty $liberty not found"
[ -f "$runs" ] || fail "run list $runs not found"
[[ "$idcode" =~ ^[0-9A-Fa-f]{8}$ ]] || fail "BIST_IDCODE $idcode is not eight hex digits"
mkdir -p "$work"
rm -f "$work"/*.log

# Netlist
input="${1:-$build_dir/6_final.odb}"
if [[ "$input" == *.odb ]]; then
    [ -f "$input" ] || fail "database $input not found"
    netlist="$work/fdn_core_final.v"
    echo "read_db $input; write_verilog $netlist" > "$work/write_netlist.tcl"
    openroad -exit -no_init -no_splash -threads 2 "$work/write_netlist.tcl" \
        > "$work/write_netlist.log" 2>&1 || { tail "$work/write_netlist.log"; fail "write_verilog"; }
else
    netlist="$input"
    [ -f "$netlist" ] || fail "netlist $netlist not found"
fi

# Cell models from the kit's Liberty, without timing. The clock gate has
# none there and comes from the scan shift testbench's folder.
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
    > "$work/cells.log" 2>&1 || { cat "$work/cells.log"; fail "cell models"; }

# Zero delay, because the memory models that take the fault plusarg have
# no timing, and the bist mode's timing is the sign-off's. Icarus keeps
# unknown values, so an unknown status bit fails the run.
start=$(date +%s)
iverilog -g2012 -o "$work/bist_final.vvp" -s bist_final_tb -P "bist_final_tb.IDCODE_VALUE=32'h$idcode" \
    tests/bist_final/bist_final_tb.sv \
    tests/scan_shift/sg13g2_slgcp_1.v "$work/cells.v" tb/models/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
    tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
    tb/models/sram_model.v "$netlist" \
    > "$work/compile.log" 2>&1 || { head -20 "$work/compile.log"; fail "compile"; }
echo "bist_final: netlist and compile took $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------
# Runs, two at a time
# ----------------------------------------------------------------------
names=()
while read -r name failing plusargs; do
    [[ -z "$name" || "$name" == \#* ]] && continue
    [ -n "$failing" ] || fail "run $name in $runs names no failing memories"
    names+=("$name")
    echo "$failing" > "$work/$name.expected"
    (
        begin=$(date +%s)
        # Plusargs are split on spaces on purpose
        # shellcheck disable=SC2086
        timeout 3600 vvp -n "$work/bist_final.vvp" $plusargs < /dev/null > "$work/$name.log" 2>&1 || true
        echo "bist_final: run $name took $(( $(date +%s) - begin )) s" >> "$work/$name.log"
    ) &
    while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
        wait -n
    done
done < "$runs"
wait
[ ${#names[@]} -gt 0 ] || fail "no run in $runs"

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------
failures=0
for name in "${names[@]}"; do
    log="$work/$name.log"
    expected=$(tr ',' '\n' < "$work/$name.expected" | { grep -v '^none$' || true; } | sort | tr '\n' ' ')
    flagged=$(awk '/^MEMORY / && $3 == "FAIL" {print $2}' "$log" | sort | tr '\n' ' ')
    memories=$(grep -c "^MEMORY " "$log" || true)
    grep -h "^memory fault in\|^MEMORY \|^BIST \|run .* took" "$log" | sed "s/^/$name: /"
    if grep -q "^BIST FAIL" "$log" || ! grep -q "^BIST END: status" "$log"; then
        echo "FAIL $name: the run did not end cleanly, see $log"
        failures=$((failures + 1))
    elif [ "$memories" -ne 10 ]; then
        echo "FAIL $name: $memories memory lines, expected 10"
        failures=$((failures + 1))
    elif [ "$flagged" != "$expected" ]; then
        echo "FAIL $name: failing memories '${flagged% }', expected '${expected% }'"
        failures=$((failures + 1))
    else
        echo "PASS $name: failing memories '${flagged% }' as expected"
    fi
done

if [ "$failures" -gt 0 ]; then
    fail "$failures of ${#names[@]} runs, logs in $work"
fi
echo "BIST FINAL PASS: ${#names[@]} runs, zero-delay netlist $netlist"
