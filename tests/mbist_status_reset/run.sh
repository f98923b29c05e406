#!/usr/bin/env bash
# ======================================================================
# run.sh
# MBIST status reset test, build and run
# ======================================================================
# Usage: tests/mbist_status_reset/run.sh [RTL_DIR]
# MBIST_STATUS_RESET_WORK names another work folder and
# MBIST_STATUS_RESET_JOBS the number of simulations run at once (default
# 12, at most the number of processors).
set -uo pipefail
cd "$(dirname "$0")/../.."

# A run that cannot be judged exits 2, a failed check 1
fail() {
    echo "mbist_status_reset: $*"
    echo "MBIST STATUS RESET FAIL"
    exit 2
}

rtl_dir="${1:-rtl}"
work="${MBIST_STATUS_RESET_WORK:-build/mbist_status_reset}"
jobs="${MBIST_STATUS_RESET_JOBS:-12}"
start=$(date +%s)

for tool in iverilog vvp timeout nproc awk; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cell_dir="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
cells=("$cell_dir/sg13g2_stdcell.v" "$cell_dir/sg13g2_udp.v")
models=(tb/models/RM_IHPSG13_1P_2048x64_c2_bm_bist.v tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
        tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v tb/models/sram_model.v)
for file in tests/mbist_status_reset/mbist_status_reset_tb.sv "$rtl_dir/fdn_core.sv" "${models[@]}" "${cells[@]}"; do
    [ -f "$file" ] || fail "$file not found"
done
[[ "$jobs" =~ ^[1-9][0-9]*$ ]] || fail "MBIST_STATUS_RESET_JOBS $jobs is not a count"
[ "$jobs" -le "$(nproc)" ] || jobs=$(nproc)
rm -rf "$work"
mkdir -p "$work/logs" || fail "work folder $work cannot be made"

# ----------------------------------------------------------------------
# Leads of rst_n before Capture-DR
# ----------------------------------------------------------------------
# 1 ns steps over two jtag_tck periods and a little either side, quarter
# steps around the rising edges, and coarse points further out
{
    awk 'BEGIN { for (lead = -10; lead <= 110; lead++) printf "%.3f\n", lead }'
    awk 'BEGIN { for (edge = 0; edge <= 100; edge += 50)
                     for (step = -3; step <= 3; step++)
                         if (step != 0) printf "%.3f\n", edge + step * 0.25 }'
    printf '%s\n' -40.000 -25.000 -15.000 115.000 120.000 130.000 140.000 150.000 160.000 175.000 200.000 240.000
} | sort -g -u > "$work/leads.txt"
points=$(wc -l < "$work/leads.txt")

# Each simulation takes every jobs-th lead, so each covers the whole sweep
for job in $(seq 0 $((jobs - 1))); do
    awk -v jobs="$jobs" -v job="$job" '(NR - 1) % jobs == job' "$work/leads.txt" > "$work/leads_$job.txt"
done

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------
timeout 300 iverilog -g2012 -o "$work/status_reset.vvp" -s mbist_status_reset_tb \
    tests/mbist_status_reset/mbist_status_reset_tb.sv "$rtl_dir"/*.sv "${models[@]}" "${cells[@]}" \
    > "$work/logs/compile.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$work/logs/compile.log" | head -20; fail "the testbench did not build"; }
[ -s "$work/status_reset.vvp" ] || fail "the build wrote nothing"
echo "mbist_status_reset: build took $(( $(date +%s) - start )) s, $points leads in $jobs simulations"

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------
for job in $(seq 0 $((jobs - 1))); do
    (
        begin=$(date +%s)
        timeout 900 vvp -n "$work/status_reset.vvp" +mem_fault=u_bank3 +leads="$work/leads_$job.txt" \
            < /dev/null > "$work/logs/job_$job.log" 2>&1
        echo "mbist_status_reset: job $job ended with status $? after $(( $(date +%s) - begin )) s" \
            >> "$work/logs/job_$job.log"
    ) &
done
wait

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
unjudged=0
for job in $(seq 0 $((jobs - 1))); do
    log="$work/logs/job_$job.log"
    expected=$(wc -l < "$work/leads_$job.txt")
    reported=$(grep -c "^MBIST STATUS RESET point [0-9]* lead " "$log")
    faults=$(grep "^memory fault in " "$log")
    if ! grep -q "^MBIST STATUS RESET END: " "$log"; then
        echo "FAIL job $job: the run ended without a verdict, $(tail -1 "$log" | sed 's/^mbist_status_reset: //')"
        unjudged=$((unjudged + 1))
    elif [ "$reported" -ne "$expected" ]; then
        echo "FAIL job $job: $reported captures reported, $expected leads given"
        unjudged=$((unjudged + 1))
    elif [ "$(echo "$faults" | grep -c .)" -ne 1 ] || ! echo "$faults" | grep -q "\.u_bank3\.u_ram\."; then
        echo "FAIL job $job: the stuck bit is not armed in u_bank3 alone"
        unjudged=$((unjudged + 1))
    fi
done
cat "$work"/logs/job_*.log > "$work/all.log"
errors=$(grep "^ERROR\|^FATAL\|^MBIST STATUS RESET ERROR" "$work/all.log")
done_alone=$(grep -c "MBIST_STATUS 0002, done without fail" "$work/all.log")

# Captures by value, with the leads that gave them
grep "^MBIST STATUS RESET point [0-9]* lead " "$work/all.log" \
    | awk '{ lead[$10] = lead[$10] " " $7; count[$10]++ }
           END { for (value in count) {
                     n = split(lead[value], list, " "); low = list[1]; high = list[1]
                     for (i = 2; i <= n; i++) { if (list[i] + 0 < low + 0) low = list[i]; if (list[i] + 0 > high + 0) high = list[i] }
                     printf "mbist_status_reset: capture %s at %d leads from %s to %s ns\n", value, count[value], low, high } }' \
    | sort
echo "mbist_status_reset: $points leads, $(( $(date +%s) - start )) s in all"

if [ "$unjudged" -gt 0 ]; then
    fail "$unjudged of $jobs simulations cannot be judged, logs in $work/logs"
fi
if [ -n "$errors" ]; then
    echo "$errors" | sed -E 's/^MBIST STATUS RESET ERROR [0-9.]+ ns: (point [0-9]+: )?/FAIL /' | sort -k3g | head -12
    echo "mbist_status_reset: $(echo "$errors" | grep -c .) errors, $done_alone captures of done without fail, logs in $work/logs"
    echo "MBIST STATUS RESET FAIL"
    exit 1
fi
echo "MBIST STATUS RESET PASS"
