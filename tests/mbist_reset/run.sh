#!/usr/bin/env bash
# ======================================================================
# run.sh
# MBIST reset test, build and run
# ======================================================================
# Usage: tests/mbist_reset/run.sh [RTL_DIR]
# MBIST_RESET_WORK names another work folder and MBIST_RESET_JOBS the
# number of simulations run at once (default 8).
set -uo pipefail
cd "$(dirname "$0")/../.."

# A run that cannot be judged exits 2, a failed check 1
fail() {
    echo "mbist_reset: $*"
    echo "MBIST RESET FAIL"
    exit 2
}

rtl_dir="${1:-rtl}"
work="${MBIST_RESET_WORK:-build/mbist_reset}"
jobs="${MBIST_RESET_JOBS:-8}"
points_file=tests/mbist_reset/resets.txt
lanes_values=(2 3)
start=$(date +%s)

for tool in iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cell_dir="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
cells=("$cell_dir/sg13g2_stdcell.v" "$cell_dir/sg13g2_udp.v")
models=(tb/models/RM_IHPSG13_1P_2048x64_c2_bm_bist.v tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
        tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v tb/models/sram_model.v)
for file in tests/mbist_reset/mbist_reset_tb.sv "$points_file" "$rtl_dir/fdn_core.sv" "${models[@]}" "${cells[@]}"; do
    [ -f "$file" ] || fail "$file not found"
done
[[ "$jobs" =~ ^[1-9][0-9]*$ ]] || fail "MBIST_RESET_JOBS $jobs is not a count"
rm -rf "$work"
mkdir -p "$work/logs" || fail "work folder $work cannot be made"

# ----------------------------------------------------------------------
# Reset points
# ----------------------------------------------------------------------
points=()
parts=()
while read -r point part; do
    [[ -z "$point" || "$point" == \#* ]] && continue
    [[ "$point" =~ ^[1-9][0-9]*$ ]] || fail "reset point '$point' in $points_file is not a cycle count"
    points+=("$point")
    parts+=("$part")
done < "$points_file"
[ ${#points[@]} -gt 0 ] || fail "no reset point in $points_file"

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------
# Kit cells come from the kit's models, macros from the project's own
for lanes in "${lanes_values[@]}"; do
    timeout 300 iverilog -g2012 -o "$work/lanes$lanes.vvp" -s mbist_reset_tb -P "mbist_reset_tb.LANES=$lanes" \
        tests/mbist_reset/mbist_reset_tb.sv "$rtl_dir"/*.sv "${models[@]}" "${cells[@]}" \
        > "$work/logs/compile_lanes$lanes.log" 2>&1 \
        || { grep -v "sorry: ifnone" "$work/logs/compile_lanes$lanes.log" | head -20; fail "the testbench did not build with LANES = $lanes"; }
    [ -s "$work/lanes$lanes.vvp" ] || fail "the build with LANES = $lanes wrote nothing"
done
echo "mbist_reset: build took $(( $(date +%s) - start )) s"

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------
# One fresh simulation a point, and one run without reset for each LANES
names=()
for lanes in "${lanes_values[@]}"; do
    for index in -1 "${!points[@]}"; do
        if [ "$index" -lt 0 ]; then
            name="lanes${lanes}_full"
            plusarg=""
        else
            name="lanes${lanes}_reset${points[$index]}"
            plusarg="+reset_at=${points[$index]}"
        fi
        names+=("$name")
        (
            begin=$(date +%s)
            timeout 300 vvp -n "$work/lanes$lanes.vvp" $plusarg < /dev/null > "$work/logs/$name.log" 2>&1
            echo "mbist_reset: run $name ended with status $? after $(( $(date +%s) - begin )) s" \
                >> "$work/logs/$name.log"
        ) &
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
    done
done
wait

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
# Any error of the SRAM models or the RTL's assertions fails a run, and a
# run without its end line cannot be judged.
failed=0
unjudged=0
for name in "${names[@]}"; do
    log="$work/logs/$name.log"
    errors=$(grep "^ERROR\|^FATAL\|^MBIST RESET ERROR" "$log")
    if ! grep -q "^MBIST RESET END: " "$log"; then
        echo "FAIL $name: the run ended without a verdict, $(tail -1 "$log" | sed 's/^mbist_reset: //')"
        unjudged=$((unjudged + 1))
    elif [ -n "$errors" ] || ! grep -q "^MBIST RESET END: pass$" "$log"; then
        echo "FAIL $name: $(echo "$errors" | grep -c .) errors"
        echo "$errors" | head -3 | sed -E 's/^ERROR: [^ ]+ //; s/^/  /'
        failed=$((failed + 1))
    else
        echo "PASS $name: $(grep "^MBIST RESET \(run of\|rst_n\|ain_ready high [0-9]* cycles after rst_n\|status\)" "$log" \
            | sed 's/^MBIST RESET //' | paste -sd ',' | sed 's/,/, /g')"
    fi
done
echo "mbist_reset: ${#names[@]} runs, $(( $(date +%s) - start )) s in all"

if [ "$unjudged" -gt 0 ]; then
    fail "$unjudged of ${#names[@]} runs ended without a verdict, logs in $work/logs"
fi
if [ "$failed" -gt 0 ]; then
    echo "mbist_reset: $failed of ${#names[@]} runs failed, logs in $work/logs"
    echo "MBIST RESET FAIL"
    exit 1
fi
echo "MBIST RESET PASS"
