#!/usr/bin/env bash
# Integration steps

# Run each NAME:COMMAND in order, keep going, and count the outcomes
passed=0
failed=0
failures=""
for step in "$@"; do
    name="${step%%:*}"
    command="${step#*:}"
    echo "ci: $name started at $(date +%H:%M:%S)"
    if bash -c "$command"; then
        echo "ci: $name passed"
        passed=$((passed + 1))
    else
        echo "ci: $name FAILED"
        failed=$((failed + 1))
        failures="$failures $name"
    fi
done

# Report the outcome
[ -n "$failures" ] && echo "ci: failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
