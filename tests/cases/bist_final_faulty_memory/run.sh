#!/usr/bin/env bash
# ======================================================================
# run.sh
# MBIST check with a fault where none is expected
# ======================================================================
# Passes when scripts/bist_final.sh fails because u_coef is flagged in a
# run that expects every memory to pass. Arguments go to the script.
set -uo pipefail
cd "$(dirname "$0")/../../.."

work=build/cases/bist_final_faulty_memory
log=build/cases/bist_final_faulty_memory.out
mkdir -p "$work"
BIST_FINAL_RUNS=tests/cases/bist_final_faulty_memory/runs.txt BIST_FINAL_WORK="$work" \
    scripts/bist_final.sh "$@" > "$log" 2>&1
status=$?
cat "$log"

if [ "$status" -ne 0 ] && grep -q "^BIST FINAL FAIL" "$log" \
    && grep -q "^FAIL pass: failing memories 'u_coef', expected ''" "$log"; then
    echo "CASE PASS bist_final_faulty_memory: the check failed on the faulty memory"
    exit 0
fi
echo "CASE FAIL bist_final_faulty_memory: the check did not fail on the faulty memory"
exit 1
