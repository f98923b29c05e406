#!/usr/bin/env bash
# ======================================================================
# antenna_strict.sh
# Strict antenna ratios of a streamed layout
# ======================================================================
# Usage: scripts/antenna_strict.sh [GDS] [TOPCELL]
set -uo pipefail
cd "$(dirname "$0")/.."

layout="${1:-${FLOW_BUILD:-build/flow}/6_final.gds}"
topcell="${2:-fdn_core}"
work="${ANTENNA_WORK:-build/antenna_strict}"
threads="${ANTENNA_THREADS:-${FLOW_THREADS:-6}}"
run_limit="${ANTENNA_RUN_LIMIT:-7200}"
rows=20

fail() { echo "antenna_strict: $*"; echo "ANTENNA STRICT FAIL"; exit 2; }

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
deck_dir="$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
for input in "$deck_dir/antenna.drc" "$deck_dir/sg13g2_tech_default.json" "$layout"; do
    [ -r "$input" ] || fail "$input not found"
done
for tool in klayout python3 timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$work" || fail "work folder $work not made"

# The deck resolves a relative report path against the layout's folder, so
# every path it is given is made absolute.
work="$(cd "$work" && pwd)"
layout="$(cd "$(dirname "$layout")" && pwd)/$(basename "$layout")"
deck="$work/strict.drc"
report="$work/antenna.lyrdb"
log="$work/klayout.log"
rm -f "$deck" "$report" "$log"

# ----------------------------------------------------------------------
# Strict deck
# ----------------------------------------------------------------------
# The kit's deck sets a net's diode flag from the whole net, so a driver
# diffusion that only a higher metal joins lifts every layer of the net to
# the limits with a diode. This copy gives each layer's ratio the diode
# only where it is joined at that layer or below, and holds every net to
# the limits without a diode (200 on metal, 20 on via), so Ant.e and Ant.f
# never mark. Any diffusion of over 0.16 um2 counts as a diode. A ratio at
# or above its limit is marked, with no tolerance. A marker is the gate
# shape and carries every per-layer and summed ratio of its net, and as
# the sums carry upward, a net over the limit on one metal is marked again
# on each metal above.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$deck" \
    || fail "strict deck not written"

# A change in the kit's deck could leave an edit unmade and the copy as
# lenient as the original, so each edit is looked for.
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
            "script_dir = '$deck_dir'"; do
    grep -qF "$edit" "$deck" || fail "edit \"$edit\" not made in $deck"
done
grep -q '\$threads' "$deck" || fail "deck takes no thread count"

# ----------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------
echo "antenna_strict: $layout, cell $topcell, $threads threads, log $log"
start=$(date +%s.%N)
timeout -k 60 "$run_limit" klayout -b -r "$deck" -rd input="$layout" -rd topcell="$topcell" \
    -rd report="$report" -rd threads="$threads" > "$log" 2>&1
status=$?
finish=$(date +%s.%N)
awk -v start="$start" -v finish="$finish" 'BEGIN { printf "antenna_strict: run time %.1f s\n", finish - start }'

if [ $status -eq 124 ]; then
    fail "klayout stopped after the limit of $run_limit s"
elif [ $status -ne 0 ]; then
    tail -5 "$log"
    fail "klayout exit $status"
fi
[ -s "$report" ] || fail "report $report not written"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
python3 scripts/antenna_report.py "$report" "$topcell" "$rows"
status=$?
case $status in
    0) echo "ANTENNA STRICT PASS" ;;
    1) echo "antenna_strict: report $report"; echo "ANTENNA STRICT FAIL"; exit 1 ;;
    *) fail "report $report not judged" ;;
esac
