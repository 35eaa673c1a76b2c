#!/usr/bin/env bash
# Integration checks run on every landing
set -u

passed=0
failed=0
failures=""

# Run one make target and count the result
step() {
    local target=$1
    local started=$(date +%s)
    echo "ci: make $target"
    if make --no-print-directory "$target"; then
        passed=$((passed + 1))
        echo "ci: $target passed in $(( $(date +%s) - started )) s"
    else
        failed=$((failed + 1))
        failures="$failures $target"
        echo "ci: $target FAILED after $(( $(date +%s) - started )) s"
    fi
}

for target in "$@"; do
    step "$target"
done

[ -n "$failures" ] && echo "ci: failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
