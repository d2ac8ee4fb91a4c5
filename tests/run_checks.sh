#!/usr/bin/env bash
# ============================================================================
# run_checks.sh -- runs make targets as checks and counts the results
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

logs="${CHECK_LOGS:-build/checks}"
passed=0
failed=0
failures=()
mkdir -p "$logs"
for check in "$@"; do
    start=$(date +%s)
    echo "== $check"
    if make --no-print-directory "$check" > "$logs/$check.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $check ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures+=("$check")
        tail -40 "$logs/$check.log"
        echo "FAIL $check ($(( $(date +%s) - start )) s)"
    fi
done

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
