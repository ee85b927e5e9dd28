# steps of a check script: each runs, is timed and counted, and any failure fails the whole
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

summary() {
    echo "failed steps: ${failures[*]:-none}"
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
