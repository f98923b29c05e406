#!/usr/bin/env bash
# ======================================================================
# run.sh
# Read-back of hand-off folders with a missing and an unreadable view
# ======================================================================
# Usage: tests/cases/handoff_bad/run.sh [HANDOFF_DIR]   (default build/handoff)
# Each case links the good views of HANDOFF_DIR into a folder of its own
# and spoils some. The read-back must exit with the status given and name
# every spoiled view.
set -uo pipefail
cd "$(dirname "$0")/../../.."

good="${1:-build/handoff}"
cases="tests/cases/handoff_bad"
work="build/handoff_bad"
[ -s "$good/fdn_core.lef" ] || { echo "handoff_bad: no hand-off views in $good, run make handoff first"; exit 2; }

# Views linked, then one spoiled
spoil() {
    local folder="$work/$1"
    rm -rf "$folder"
    mkdir -p "$folder/model"
    for view in "$good"/*.* "$good"/model/*.sdc "$good"/model/*.txt; do
        ln -s "$(realpath "$view")" "$folder/${view#"$good"/}"
    done
    echo "$folder"
}

failed=0
expect() {
    local name="$1" folder="$2" expected="$3" status pattern
    shift 3
    READBACK_DIR="$work/$name.check" scripts/handoff_readback.sh "$folder" > "$work/$name.log" 2>&1
    status=$?
    if [ "$status" -ne "$expected" ]; then
        echo "handoff_bad: $name exit $status, not $expected, see $work/$name.log"
        failed=$((failed + 1))
    fi
    for pattern in "$@"; do
        if grep -qE "$pattern" "$work/$name.log"; then
            echo "handoff_bad: $name refused: $(grep -m1 -E "$pattern" "$work/$name.log" | cut -c1-150)"
        else
            echo "handoff_bad: $name has no line matching '$pattern', see $work/$name.log"
            failed=$((failed + 1))
        fi
    done
}

mkdir -p "$work"

# The fast corner's SPEF is missing.
folder=$(spoil missing_spef)
rm "$folder/fdn_core_fast.spef"
expect missing_spef "$folder" 2 '^FAIL views/fdn_core_fast.spef +missing'

# The func model at the slow corner ends inside its first pin.
folder=$(spoil unreadable_lib)
rm "$folder/fdn_core_func_slow.lib"
cp "$cases/fdn_core_func_slow.lib" "$folder/fdn_core_func_slow.lib"
expect unreadable_lib "$folder" 2 '^FAIL model_func_slow +no result'

# The abstract calls one port by another name, the func SDC at the slow
# corner loads a port that the netlist lacks, and the corners' SPEF are
# swapped.
folder=$(spoil mismatched)
rm "$folder/fdn_core.lef" "$folder/fdn_core_func_slow.sdc" "$folder/fdn_core_slow.spef" "$folder/fdn_core_fast.spef"
sed 's/\bain_valid\b/ain_valid_renamed/' "$good/fdn_core.lef" > "$folder/fdn_core.lef"
sed '0,/^set_load -pin_load 0.0200 \[get_ports {ain_ready}\]/s//set_load -pin_load 0.0200 [get_ports {no_such_port}]/' \
    "$good/fdn_core_func_slow.sdc" > "$folder/fdn_core_func_slow.sdc"
ln -s "$(realpath "$good/fdn_core_fast.spef")" "$folder/fdn_core_slow.spef"
ln -s "$(realpath "$good/fdn_core_slow.spef")" "$folder/fdn_core_fast.spef"
expect mismatched "$folder" 1 '^FAIL netlist/physical_against_lef' '^FAIL netlist/plain_against_lef' \
    '^FAIL sdc/func_slow/read' '^FAIL sdc/func_slow/round_trip' '^FAIL spef/spread'

# The func model at the slow corner lists every derated share as zero, as
# if the model carried none: with the derates at 1 its input setup and hold
# then differ from the flat block by more than the tolerance.
folder=$(spoil zero_share)
rm "$folder/model/fdn_core_func_slow_derate.txt"
awk '/^#/ {print; next} {$4 = "0.00000"; print}' "$good/model/fdn_core_func_slow_derate.txt" \
    > "$folder/model/fdn_core_func_slow_derate.txt"
expect zero_share "$folder" 1 '^FAIL lib/func_slow/arcs_nominal'

[ "$failed" -eq 0 ] || { echo "HANDOFF BAD FAIL: $failed expectations unmet"; exit 1; }
echo "HANDOFF BAD PASS: every spoiled view refused"
