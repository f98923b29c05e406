#!/usr/bin/env bash
# ======================================================================
# timed_reset.sh
# Reset just after a memory write edge, timed netlist run
# ======================================================================
# Usage: scripts/timed_reset.sh [DATABASE [SPEF]]
# Without DATABASE the run takes $FLOW_BUILD/3_place.odb with placement
# parasitics. TIMED_CORNER (slow, typ, fast), TIMED_SELECT (min, max delays),
# TIMED_TARGETS and TIMED_OFFSET (ns after the edge) change the run.
set -euo pipefail
cd "$(dirname "$0")/.."

database="${1:-${FLOW_BUILD:-build/flow}/3_place.odb}"
spef="${2:-}"
targets="${TIMED_TARGETS:-u_bank0.u_ram.A u_state.u_ram.B u_coef.u_ram.A}"
offset="${TIMED_OFFSET:-0.3}"
work="${TIMED_WORK:-build/timedsim/timed_reset}"
sdc=constraints/fdn_core_func.sdc
fail() { echo "TIMED RESET FAIL: $*"; exit 1; }

source scripts/timed_setup.sh

# Testbench compile
iverilog -g2012 -gspecify -o "$work/timed_reset.vvp" -s timed_reset_tb tests/timed_reset/timed_reset_tb.sv \
    "$work/timed_netlist.v" "$work/timed_cells.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$work/compile.log" 2>&1 || { grep -v "Timing checks are not supported" "$work/compile.log" | head -20; fail "compile"; }
echo "timed_reset: netlist, delays and compile took $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------
# The reference run has no reset and gives every target's edge time. The
# reset runs follow, two at a time, each limited to 15 minutes.
run() {
    local name="$1"
    shift
    local begin=$(date +%s)
    timeout 900 vvp -n "$work/timed_reset.vvp" +windows="$work/windows.txt" "$@" > "$work/$name.log" 2>&1 || true
    echo "timed_reset: run $name took $(( $(date +%s) - begin )) s" >> "$work/$name.log"
}

run reference +reference
for target in $targets; do
    edge_time=$(grep "^EDGE $target at" "$work/reference.log" | awk '{print $4}')
    [ -n "$edge_time" ] || { echo "timed_reset: no $target edge in the reference run"; continue; }
    run "reset_$target" +target="$target" +reset_at_ns="$(awk -v t="$edge_time" -v d="$offset" 'BEGIN {printf "%.3f", t + d}')" &
    while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
        wait -n
    done
done
wait

# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------
failures=0
item() {
    printf "%-4s %-18s %s\n" "$1" "$2" "$3"
    [ "$1" = PASS ] || failures=$((failures + 1))
}

reference="$work/reference.log"
grep -h "run .* took" "$work"/*.log
[ -n "${targets// /}" ] || item FAIL targets "no target port given"
# An unknown address, data or enable at any access after the clear fails the
# reference run as well.
if grep -q "^RUN reference, .*, 0 errors" "$reference" && grep -q "^RETURN slot" "$reference" \
    && ! grep -q "^PORT .*unknown [1-9]" "$reference"; then
    item PASS reference "$(grep "^RUN" "$reference"), $(grep "^RETURN" "$reference")"
else
    item FAIL reference "see $reference: $(grep -m1 "^TIMED FAIL\|unknown [1-9]" "$reference" || echo "no end line")"
fi

for target in $targets; do
    log="$work/reset_$target.log"
    edge=$(grep "^EDGE $target at" "$log" || true)
    if ! grep -q "^RUN reset, .*, 0 errors" "$log" || [ -z "$edge" ] || ! grep -q "^RESET asserted" "$log"; then
        item FAIL "$target" "see $log: $(grep -m1 "^TIMED FAIL" "$log" || echo "no target edge or end line")"
        continue
    fi
    if [ "$edge" != "$(grep "^EDGE $target at" "$reference" || true)" ]; then
        item FAIL "$target" "edge differs from the reference run: $edge"
        continue
    fi
    grep "^CHANGE $target |" "$reference" | sort > "$work/$target.reference.changes" || true
    grep "^CHANGE $target |" "$log" | sort > "$work/$target.reset.changes" || true
    comm -3 "$work/$target.reference.changes" "$work/$target.reset.changes" > "$work/$target.differences" || true
    differences=$(grep -c "" "$work/$target.differences" || true)
    changes=$(grep -c "" "$work/$target.reference.changes" || true)
    edge_time=$(echo "$edge" | awk '{print $4}')
    reset_delay=$(grep "^RESET asserted" "$log" | awk '{print $6}')
    holds=$(awk -v t="$edge_time" '/^WINDOW .* hold at the edge of/ && $9 - t < 1.0 && t - $9 < 1.0' "$reference" | grep -c "" || true)
    item "$( [ "$differences" -eq 0 ] && echo PASS || echo FAIL)" "$target" \
        "edge at $edge_time ns, reset $reset_delay ns after it, $differences of $changes pin changes before the next edge differ from the reference"
    # Each difference with its place against the pin's hold window
    awk 'NR == FNR { hold[$1 "." $2 " " $3] = $5; next }
         { side = /^\t/ ? "reset run only" : "reference only"; sub(/^\t/, "")
           key = $4 " " $5; inside = ($6 / 1000.0 < hold[key]) ? "inside" : "outside"
           printf "     %s %s at %s ps after the edge, %s, %s the hold window of %.3f ns\n", $4, $5, $6, side, inside, hold[key] }' \
        "$work/windows.txt" "$work/$target.differences" | head -10
    if diff <(grep "^MEMSUM $target |" "$reference") <(grep "^MEMSUM $target |" "$log") > /dev/null \
        && [ "$(grep -c "^MEMSUM $target |" "$log")" -eq 10 ]; then
        item PASS "$target" "contents of all ten memories equal the reference run before the next edge"
    else
        item FAIL "$target" "memory contents differ from the reference run, see $log"
    fi
    item "$(grep -q "^WORD $target" "$log" && echo PASS || echo FAIL)" "$target" \
        "$(grep "^WORD $target" "$log" | cut -d' ' -f3- || echo "written word not found")"
    echo "INFO $target: reference run has $holds hold-window changes at this edge (hold closure, not caused by the reset)"
done

grep -h "^PORT" "$reference" | sed 's/^/INFO /'
if [ "$failures" -gt 0 ]; then
    echo "TIMED RESET FAIL: $failures items, logs in $work"
    exit 1
fi
echo "TIMED RESET PASS"
