#!/usr/bin/env bash
# ======================================================================
# gating_check.sh
# Register clock gating: safety in every run, duty in workload
# ======================================================================
# Usage: tests/gating/gating_check.sh [--write TABLE] [RTL_DIR]
# GATING_WORK names another work folder (default build/gating),
# GATING_EXPECTED another expected duty table, GATING_GATE_ENABLED another
# list of gate-enabled registers, GATING_JOBS the number of runs at a time
# (default 3).
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() { echo "GATING CHECK FAIL: $*"; exit 1; }

write_table=""
if [ "${1:-}" = "--write" ]; then
    [ -n "${2:-}" ] || fail "--write needs a file"
    write_table="$2"
    shift 2
fi
rtl_dir="${1:-rtl}"
work="${GATING_WORK:-build/gating}"
expected="${GATING_EXPECTED:-tests/cases/gating_duty/expected.txt}"
gate_enabled="${GATING_GATE_ENABLED:-tests/cases/gating_duty/gate_enabled.txt}"
jobs="${GATING_JOBS:-3}"
start=$(date +%s)

for tool in yosys verilator python3 make timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -d "$rtl_dir" ] || fail "RTL folder $rtl_dir not found"
[ -f "$expected" ] || [ -n "$write_table" ] || fail "expected duty table $expected not found"
[ -f "$gate_enabled" ] || fail "list of gate-enabled registers $gate_enabled not found"
rm -rf "$work"
mkdir -p "$work/logs"

# ----------------------------------------------------------------------
# Files and runs from design.json
# ----------------------------------------------------------------------
python3 - "$rtl_dir" "$work" <<'EOF' || fail "design.json not read"
import json, os, sys
rtl_dir, work = sys.argv[1], sys.argv[2]
design = json.load(open("design.json"))
files = []
for name in design["files"]:
    if not name.startswith("rtl/"):
        sys.exit("design file %s is outside rtl/" % name)
    files.append(os.path.join(rtl_dir, name[4:]))
open(os.path.join(work, "rtl_files"), "w").write("\n".join(files) + "\n")
period = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"][0]
open(os.path.join(work, "period_ns"), "w").write("%s\n" % period)
bench = design["bench"]
open(os.path.join(work, "bench_files"), "w").write("\n".join(bench["files"]) + "\n")
with open(os.path.join(work, "runs"), "w") as runs:
    for plusargs in bench["plusargs"]:
        label = ",".join(argument.lstrip("+").split("=", 1)[-1] if argument.startswith("+test=") else argument.lstrip("+")
                         for argument in plusargs.split())
        runs.write("%s\t%s\n" % (label, plusargs))
EOF
mapfile -t rtl_files < "$work/rtl_files"
mapfile -t bench_files < "$work/bench_files"
period_ns=$(cat "$work/period_ns")
for file in "${rtl_files[@]}" "${bench_files[@]}" tb/models/*.v tests/gating/cells.v; do
    [ -f "$file" ] || fail "$file not found"
done
[ -d tests/cases/vectors ] || fail "vectors tests/cases/vectors not found"
macro_models=$(echo tb/models/RM_IHPSG13_*.v)

# ----------------------------------------------------------------------
# Flattened netlist with the monitor
# ----------------------------------------------------------------------
# Arrays are read as flip-flops, because memory inference puts the words of
# an array written under several gates into one cell of mixed clocks. No opt
# pass runs, so every D input keeps its hold path.
cat > "$work/flatten.ys" <<EOF
read_verilog -lib -DGATING_STUBS tests/gating/cells.v
read_verilog -lib $macro_models
read_slang --no-implicit-memories --top fdn_core ${rtl_files[*]}
hierarchy -top fdn_core
proc
flatten
memory_collect
memory_map
opt_clean
write_json $work/flat.json
EOF
TMPDIR=/tmp timeout 600 yosys -q -l "$work/logs/flatten.log" -s "$work/flatten.ys" > /dev/null 2>&1 \
    || { tail -20 "$work/logs/flatten.log"; fail "yosys could not flatten $rtl_dir"; }

python3 tests/gating/gating.py instrument "$work/flat.json" --output "$work/monitored.json" \
    --monitor "$work/gating_monitor.sv" --gates "$work/gates.txt" --gate-enabled "$gate_enabled" \
    | tee "$work/logs/instrument.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "$(tail -1 "$work/logs/instrument.log" | sed 's/^gating: //')"

TMPDIR=/tmp timeout 600 yosys -q -l "$work/logs/write.log" \
    -p "read_json $work/monitored.json; bmuxmap; bwmuxmap; demuxmap; write_verilog -noattr $work/fdn_core_flat.v" > /dev/null 2>&1 \
    || { tail -20 "$work/logs/write.log"; fail "yosys could not write the netlist"; }

# ----------------------------------------------------------------------
# Bench build
# ----------------------------------------------------------------------
build_start=$(date +%s)
timeout 1200 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --cc --main --exe --top-module fdn_core_tb -o bench --Mdir "$work/obj" \
    --output-split 20000 --output-split-cfuncs 1000 --build -j "$jobs" \
    -CFLAGS -O1 \
    tests/gating/cells.v tb/models/*.v "$work/gating_monitor.sv" "$work/fdn_core_flat.v" "${bench_files[@]}" \
    > "$work/logs/verilator.log" 2>&1 || { grep -m 20 "%Error" "$work/logs/verilator.log"; fail "bench build"; }
[ -x "$work/obj/bench" ] || fail "bench build wrote no executable"
echo "gating: netlist and bench build took $(( $(date +%s) - start )) s (build $(( $(date +%s) - build_start )) s)"

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------
# The testbench reads eco/vectors/ from its working folder, which points
# at the locked vectors here.
mkdir -p "$work/run/eco"
ln -sfn "$PWD/tests/cases/vectors" "$work/run/eco/vectors"
work_path=$(cd "$work" && pwd)
: > "$work/run_logs"
while IFS=$'\t' read -r label plusargs; do
    log="$work_path/logs/run_$label.log"
    printf '%s\t%s\n' "$label" "$log" >> "$work/run_logs"
    (
        cd "$work/run" || exit 1
        begin=$(date +%s)
        # Plusargs are split on spaces on purpose
        # shellcheck disable=SC2086
        timeout 900 ../obj/bench +verilator+seed+1 +period_ns="$period_ns" $plusargs < /dev/null > "$log" 2>&1
        echo "gating: run $label ended with status $? after $(( $(date +%s) - begin )) s" >> "$log"
    ) &
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
done < "$work/runs"
wait
grep -h "^gating: run" "$work"/logs/run_*.log

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
arguments=(--gates "$work/gates.txt" --runs "$work/run_logs" --expected "$expected")
[ -z "$write_table" ] || arguments+=(--write "$write_table")
python3 tests/gating/gating.py judge "${arguments[@]}" | tee "$work/logs/judge.log"
status=${PIPESTATUS[0]}
echo "gating: $(( $(date +%s) - start )) s in all"
verdict=$(grep "^GATING CHECK " "$work/logs/judge.log" | tail -1)
case "$status:$verdict" in
    "0:GATING CHECK PASS") exit 0 ;;
    *:"GATING CHECK FAIL"*) exit 1 ;;
    *) fail "the verdict step ended with status $status and no verdict" ;;
esac
