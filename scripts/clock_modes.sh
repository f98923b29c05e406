#!/usr/bin/env bash
# ======================================================================
# clock_modes.sh
# Clock tree report in every mode at both corners
# ======================================================================
# Usage: scripts/clock_modes.sh [DATABASE]
# DATABASE is a routed database, $FLOW_BUILD/6_final.odb by default, with
# paths taken from the project root. CLOCK_SPEF_SLOW and CLOCK_SPEF_FAST
# give its parasitics at each corner. A corner without one is extracted by
# its first run and the SPEF kept for the others. CLOCK_MODES_DIR names
# the report folder and CLOCK_TARGETS is passed to clock_report.tcl.
set -uo pipefail
cd "$(dirname "$0")/.."

database="${1:-${FLOW_BUILD:-build/flow}/6_final.odb}"
work="${CLOCK_MODES_DIR:-build/clock_modes}"
threads="${CLOCK_THREADS:-2}"
run_limit="${CLOCK_RUN_LIMIT:-1800}"
report="$work/clock_modes.rpt"
modes=(func shift capture bist)
corners=(slow fast)

mkdir -p "$work" || exit 2
[ -f "$database" ] || { echo "clock_modes: database $database not found"; exit 2; }
for tool in openroad awk timeout; do
    command -v "$tool" > /dev/null || { echo "clock_modes: $tool not found"; exit 2; }
done

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
# clock_report.tcl renames the nets that share an instance's name, whose
# wires OpenSTA would drop, with a _net suffix. A given SPEF that names
# such nets is copied with the same names.
rename_clashes() {
    awk '
        FNR == 1 { pass++; section = "" }
        /^\*NAME_MAP/ { section = "map"; if (pass == 2) print; next }
        /^\*(PORTS|D_NET|POWER_NETS|GROUND_NETS)/ { section = "" }
        pass == 1 && /^\*D_NET / { net[$2] = 1 }
        pass == 1 && /^\*I / { split($2, part, ":"); instance[part[1]] = 1 }
        pass == 1 && section == "map" && /^\*[0-9]+ / { name[$1] = $2 }
        pass == 1 { next }
        FNR == 1 {
            for (key in instance) if (key in name) taken[name[key]] = 1
            for (key in net) if ((key in name) && (name[key] in taken)) clash[key] = 1
            for (key in clash) count++
            print count + 0 > "/dev/stderr"
        }
        section == "map" && ($1 in clash) { print $1 " " $2 "_net"; next }
        { print }
    ' "$1" "$1" > "$2"
}

declare -A spef_of source_of unusable
for corner in "${corners[@]}"; do
    given_var="CLOCK_SPEF_${corner^^}"
    given="${!given_var:-}"
    for stale in "$work/$corner.spef" "$work/$corner.spef.part"; do
        [ -n "$given" ] && [ "$(realpath -m "$stale")" = "$(realpath -m "$given")" ] && continue
        rm -f "$stale"
    done
    if [ -z "$given" ]; then
        source_of[$corner]="extracted by the first run to $work/$corner.spef"
    elif [ ! -r "$given" ]; then
        unusable[$corner]="$given not found"
        source_of[$corner]="$given not found"
    elif ! clashes=$(rename_clashes "$given" "$work/$corner.spef.part" 2>&1 > /dev/null); then
        unusable[$corner]="$given not readable"
        source_of[$corner]="$given not readable"
    elif [ "$clashes" -gt 0 ]; then
        mv "$work/$corner.spef.part" "$work/$corner.spef"
        spef_of[$corner]="$work/$corner.spef"
        source_of[$corner]="$given, $clashes nets renamed in $work/$corner.spef"
    else
        rm -f "$work/$corner.spef.part"
        spef_of[$corner]="$given"
        source_of[$corner]="$given"
    fi
done

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------
declare -A row lead extreme
failed=0
broken=0
notes=()
for corner in "${corners[@]}"; do
    for mode in "${modes[@]}"; do
        log="$work/${mode}_${corner}.log"
        echo "clock_modes: $mode at $corner, log $log"

        start=$(date +%s)
        if [ -n "${unusable[$corner]:-}" ]; then
            echo "clock_modes: cannot run, ${unusable[$corner]}" > "$log"
            status=2
        else
            environment=(CLOCK_ODB="$database" CLOCK_MODE="$mode" CLOCK_CORNER="$corner")
            if [ -n "${spef_of[$corner]:-}" ]; then
                environment+=(CLOCK_SPEF="${spef_of[$corner]}")
            else
                environment+=(CLOCK_SPEF_OUT="$work/$corner.spef.part")
            fi
            env "${environment[@]}" timeout "$run_limit" \
                openroad -exit -no_init -no_splash -threads "$threads" scripts/clock_report.tcl > "$log" 2>&1
            status=$?
        fi
        echo "clock_modes: run took $(( $(date +%s) - start )) s, exit $status" >> "$log"

        # An extraction serves the corner's later runs once it was read back
        if [ -z "${spef_of[$corner]:-}" ] && grep -q "^clock_report: .*extracted to $work/$corner.spef.part" "$log" \
            && ! grep -q "^Error" "$log"; then
            mv "$work/$corner.spef.part" "$work/$corner.spef"
            spef_of[$corner]="$work/$corner.spef"
        fi

        # Figures and verdict
        items=(unclocked_sinks insertion_ns skew_ns register_spread_ns group_mean_spread_ns)
        if [ "$mode" = shift ]; then items+=(stagger_pair_ns stagger_mean_ns); else items+=(macro_lead_ns); fi
        declare -A value=()
        while read -r result name figure; do
            [ "$result" = FAIL ] && figure="$figure*"
            value[$name]="$figure"
        done < <(grep -E '^(PASS|FAIL|INFO) +[a-z_]+ +[^ ]+' "$log" | awk '{print $1, $2, $3}')

        # Lowest lead over each memory's clock pins
        while read -r memory figure; do
            lead[$memory,$mode,$corner]="$figure"
        done < <(awk '/^u_[^ ]+ +[AB]_[A-Z_]*CLK +[0-9]+ / {
                     if (!($1 in low) || $NF + 0 < low[$1] + 0) low[$1] = $NF }
                 END { for (memory in low) print memory, low[memory] }' "$log")
        extreme[$mode,$corner]=$(sed -n 's/^clock_report: \(skew\|register spread\) from /\1 /p' "$log")
        missing=()
        for name in "${items[@]}"; do
            [ -n "${value[$name]:-}" ] || missing+=("$name")
        done

        if [ "$status" -eq 124 ]; then
            verdict=ERROR
            notes+=("$mode $corner: no result in $run_limit s")
        elif [ ${#missing[@]} -gt 0 ]; then
            verdict=ERROR
            notes+=("$mode $corner: $(grep -m1 -E '^(Error|clock_modes: cannot)' "$log" || echo "no ${missing[*]}")")
        elif [ "$status" -eq 0 ] && grep -q "^clock_report: all items passed" "$log" && ! grep -q "^FAIL" "$log"; then
            verdict=PASS
        elif [ "$status" -eq 1 ] && grep -q "^clock_report: [0-9]* items failed" "$log"; then
            verdict=FAIL
            while read -r line; do
                notes+=("$mode $corner: $line")
            done < <(grep "^FAIL" "$log" | sed 's/^FAIL *//; s/  */ /g')
        else
            verdict=ERROR
            notes+=("$mode $corner: exit $status without a verdict")
        fi
        [ "$verdict" = FAIL ] && failed=$((failed + 1))
        [ "$verdict" = ERROR ] && broken=$((broken + 1))

        row[$mode,$corner]=$(printf "%-8s %-6s %9s %7s %10s %11s %14s %14s %14s  %s" "$mode" "$corner" \
            "${value[insertion_ns]:-?}" "${value[skew_ns]:-?}" "${value[register_spread_ns]:-?}" \
            "${value[group_mean_spread_ns]:-?}" "${value[stagger_pair_ns]:--}" "${value[stagger_mean_ns]:--}" \
            "${value[macro_lead_ns]:--}" "$verdict")
        unset value
    done
done

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------
{
    echo "Clock tree by mode and corner"
    echo "database  $database ($(stat -c '%y' "$database" | cut -d. -f1))"
    changed=$(git status --porcelain -- scripts/clock_report.tcl scripts/clock_modes.sh constraints 2>/dev/null)
    echo "commit    $(git rev-parse --short HEAD 2>/dev/null || echo unknown)${changed:+, with changes to $(echo "$changed" | awk '{print $2}' | xargs)}"
    for corner in "${corners[@]}"; do
        echo "$corner      ${source_of[$corner]}"
    done
    [ -n "${CLOCK_TARGETS:-}" ] && echo "targets   $CLOCK_TARGETS, the others as in clock_report.tcl"
    echo
    printf "%-8s %-6s %9s %7s %10s %11s %14s %14s %14s  %s\n" mode corner insertion skew reg_spread mean_spread \
        stagger_pairs stagger_means macro_lead verdict
    for corner in "${corners[@]}"; do
        for mode in "${modes[@]}"; do
            echo "${row[$mode,$corner]}"
        done
    done
    echo
    echo "Figures in ns, * marks one outside its target. The register spread has a target in shift"
    echo "mode only. The spread and stagger of the group means are information."
    for note in "${notes[@]}"; do
        echo "$note"
    done
    echo

    # Memory clock lead
    lead_modes=(func capture bist)
    echo "Memory clock lead in ns, the lowest over each memory's clock pins"
    printf "%-16s" memory
    for corner in "${corners[@]}"; do
        for mode in "${lead_modes[@]}"; do
            printf " %13s" "${mode}_$corner"
        done
    done
    echo
    for memory in $(printf "%s\n" "${!lead[@]}" | cut -d, -f1 | sort -u); do
        printf "%-16s" "$memory"
        for corner in "${corners[@]}"; do
            for mode in "${lead_modes[@]}"; do
                printf " %13s" "${lead[$memory,$mode,$corner]:-?}"
            done
        done
        echo
    done
    echo

    # Sinks that set the skew and the register spread
    echo "Earliest and latest sinks"
    for corner in "${corners[@]}"; do
        for mode in "${modes[@]}"; do
            while read -r line; do
                [ -n "$line" ] && printf "%-8s %-6s %s\n" "$mode" "$corner" "$line"
            done <<< "${extreme[$mode,$corner]}"
        done
    done
    echo
    if [ "$broken" -gt 0 ]; then
        echo "CLOCK MODES ERROR: $broken runs without a result, $failed runs failed"
    elif [ "$failed" -gt 0 ]; then
        echo "CLOCK MODES FAIL: $failed of $(( ${#modes[@]} * ${#corners[@]} )) runs failed"
    else
        echo "CLOCK MODES PASS"
    fi
} > "$report"
cat "$report"

[ "$broken" -gt 0 ] && exit 2
[ "$failed" -gt 0 ] && exit 1
exit 0
