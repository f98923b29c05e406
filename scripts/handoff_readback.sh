#!/usr/bin/env bash
# ======================================================================
# handoff_readback.sh
# Hand-off views read back with the installed tools
# ======================================================================
# Usage: scripts/handoff_readback.sh [HANDOFF_DIR]   (default build/handoff)
# READBACK_DIR names the work folder (build/handoff_check). Exit 0 when
# every item passes, 1 when one fails, 2 when a view is missing or a
# step could not run.
set -uo pipefail
cd "$(dirname "$0")/.."

handoff="${1:-${HANDOFF_DIR:-build/handoff}}"
work="${READBACK_DIR:-build/handoff_check}"
threads=2
run_limit="${READBACK_RUN_LIMIT:-900}"
modes=(func shift capture bist)
models=(func shift)
corners=(slow fast)
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"

rm -rf "$work"
mkdir -p "$work" || exit 2
for tool in openroad sta yosys timeout awk; do
    command -v "$tool" > /dev/null || { echo "handoff_readback: $tool not found"; exit 2; }
done
[ -x "${PYTHON_EXE:-}" ] || { echo "handoff_readback: PYTHON_EXE with the klayout module not set"; exit 2; }

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
views=(fdn_core.gds fdn_core.lef fdn_core.v fdn_core_physical.v)
for corner in "${corners[@]}"; do
    views+=("fdn_core_$corner.spef")
    for mode in "${modes[@]}"; do
        views+=("fdn_core_${mode}_$corner.sdc")
    done
    for mode in "${models[@]}"; do
        views+=("fdn_core_${mode}_$corner.lib" "model/fdn_core_${mode}_$corner.sdc"
                "model/fdn_core_${mode}_${corner}_derate.txt")
    done
done

missing=0
for view in "${views[@]}"; do
    if [ ! -s "$handoff/$view" ]; then
        printf "FAIL %-34s %s\n" "views/$view" "missing or empty in $handoff"
        missing=$((missing + 1))
    fi
done
if [ "$missing" -gt 0 ]; then
    echo "HANDOFF CHECK ERROR: $missing of ${#views[@]} views missing"
    exit 2
fi
echo "handoff_readback: ${#views[@]} views in $handoff"

# ----------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------
# Each step prints PASS and FAIL lines into its log. A step that exits
# with an error or after the time limit, or prints no result, is broken.
broken=0
run() {
    local name="$1"
    shift
    local log="$work/$name.log" start status
    start=$(date +%s)
    "$@" > "$log" 2>&1
    status=$?
    echo "$name: $(( $(date +%s) - start )) s, exit $status" >> "$work/times.txt"
    grep -E '^(PASS|FAIL) ' "$log"
    if { [ "$status" -ne 0 ] && [ "$status" -ne 1 ]; } || grep -qE '^(Error|Traceback)' "$log" \
        || ! grep -qE '^(PASS|FAIL) ' "$log"; then
        printf "FAIL %-34s %s\n" "$name" "no result, exit $status: $(grep -m1 -E '^(Error|error|ERROR|handoff_readback)' "$log")"
        broken=$((broken + 1))
    fi
}

openroad_step() {
    env READBACK_STEP="$1" READBACK_MODE="${2:-}" READBACK_CORNER="${3:-}" HANDOFF_DIR="$handoff" READBACK_DIR="$work" \
        timeout "$run_limit" openroad -exit -no_init -no_splash -threads "$threads" scripts/handoff_readback.tcl
}

sta_step() {
    env READBACK_STEP="$1" READBACK_MODE="${2:-}" READBACK_CORNER="${3:-}" HANDOFF_DIR="$handoff" READBACK_DIR="$work" \
        timeout "$run_limit" sta -no_splash -threads "$threads" -exit scripts/handoff_readback.tcl
}

# GDS and abstract
run gds timeout "$run_limit" "$PYTHON_EXE" scripts/handoff_readback.py "$handoff/fdn_core.gds" "$handoff/fdn_core.lef"
run lef openroad_step lef

# Netlists
run netlist openroad_step netlist

liberty_dir="$FLOW_HOME/platforms/ihp-sg13g2/lib"
sram_dir="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
yosys_script="$work/netlist_yosys.ys"
{
    echo "read_liberty -lib $liberty_dir/sg13g2_stdcell_slow_1p08V_125C.lib"
    for macro in RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist; do
        echo "read_liberty -lib $sram_dir/${macro}_slow_1p08V_125C.lib"
    done
    echo "read_verilog $handoff/fdn_core.v"
    echo "hierarchy -check -top fdn_core"
    echo "tee -o $work/netlist_yosys.stat stat"
} > "$yosys_script"
netlist_yosys() {
    timeout "$run_limit" yosys -q -s "$yosys_script" || return 2
    local cells instances physical
    cells=$(awk '/^ *[0-9]+ +cells$/ {print $1; exit}' "$work/netlist_yosys.stat")
    instances=$(awk '$1 == "instances" {print $2}' "$work/netlist_counts.txt" 2>/dev/null)
    physical=$(awk '$1 == "physical" {print $2}' "$work/netlist_counts.txt" 2>/dev/null)
    if [ -z "$cells" ] || [ -z "$instances" ] || [ -z "$physical" ]; then
        echo "handoff_readback: no cell count from yosys or from the physical netlist"
        return 2
    fi
    local ok=FAIL
    [ "$cells" -eq $((instances - physical)) ] && ok=PASS
    printf "%s %-34s %s\n" "$ok" netlist/plain_in_yosys \
        "$cells cells, the physical netlist's $instances less its $physical physical cells"
}
run netlist_yosys netlist_yosys

# Constraints of every mode
for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
        run "sdc_${mode}_$corner" sta_step sdc "$mode" "$corner"
    done
done

# SPEF and timing models against the flat block
for mode in "${models[@]}"; do
    for corner in "${corners[@]}"; do
        run "flat_${mode}_$corner" sta_step flat "$mode" "$corner"
        run "model_${mode}_$corner" sta_step model "$mode" "$corner"
        sed -n '/^port  *edge/,/arcs_nominal/p' "$work/model_${mode}_$corner.log" \
            > "$work/arcs_${mode}_$corner.txt"
    done
done

# The corners' SPEF carry the sign-off's capacitance spread in their unit.
spread() {
    awk '
        FNR == 1 { corner = (FILENAME ~ /slow/) ? "slow" : "fast" }
        /^\*C_UNIT/ { unit[corner] = $2 }
        /^wire_cap/ { split($3, range, "-"); cap[corner] = range[1] }
        END {
            if (!("slow" in unit) || !("fast" in unit) || !("slow" in cap) || !("fast" in cap) || cap["fast"] <= 0) {
                print "handoff_readback: no capacitance figures"; exit 2
            }
            ratio = cap["slow"] / cap["fast"]
            ok = (unit["slow"] == 1.12 && unit["fast"] == 0.88 && ratio > 1.12 / 0.88 - 0.002 && ratio < 1.12 / 0.88 + 0.002)
            printf "%s %-34s C_UNIT %s and %s PF, ain_valid wire %s and %s pF (ratio %.4f)\n", ok ? "PASS" : "FAIL", \
                "spef/spread", unit["slow"], unit["fast"], cap["slow"], cap["fast"], ratio
        }' "$work/spef_slow.txt" "$work/spef_fast.txt"
}
run spef_spread spread

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------
{
    echo
    echo "Timing model arcs, slack in ns (diff is model less flat; nominal with derates set to 1):"
    for mode in "${models[@]}"; do
        for corner in "${corners[@]}"; do
            echo "$mode $corner"
            cat "$work/arcs_${mode}_$corner.txt"
        done
    done
    echo
    cat "$work/times.txt"
} > "$work/details.txt"
cat "$work/details.txt"

failed=$(cat "$work"/*.log | grep -cE '^FAIL ')
echo
if [ "$broken" -gt 0 ]; then
    echo "HANDOFF CHECK ERROR: $broken steps without a result, $failed items failed"
    exit 2
elif [ "$failed" -gt 0 ]; then
    echo "HANDOFF CHECK FAIL: $failed items failed"
    exit 1
fi
echo "HANDOFF CHECK PASS"
