#!/usr/bin/env bash
# run_bench.sh BINARY PERIOD_NS LOG_DIR
# Runs the bench once for each plusargs entry of design.json. A run passes
# when it exits 0, its last line before the simulator's own report is
# BENCH PASS, and it printed no failure.
set -uo pipefail
binary=$1
period=$2
log_dir=$3
mkdir -p "$log_dir"

passed=0
failed=0
while IFS= read -r plusargs; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log="$log_dir/$name.log"
    timeout 300 "$binary" $plusargs +period_ns="$period" > "$log" 2>&1
    status=$?
    last=$(grep -v -E '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
        && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        passed=$((passed + 1))
        echo "pass $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name (exit $status, log $log)"
        tail -n 5 "$log"
    fi
done < <(scripts/design_json.py bench.plusargs)

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
