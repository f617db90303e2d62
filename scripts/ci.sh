#!/usr/bin/env bash
# Runs every check of continuous integration, prints one line per check and a total,
# and fails if any check failed. Later checks still run after a failure.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        echo "ci: $name passed in $((SECONDS - start)) s"
        passed=$((passed + 1))
    else
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# A sign-off run passes only with its verdict line; PARTIAL is the best verdict of --only and --early
signoff_step() {
    local name=$1
    shift
    step "$name" bash -c 'signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -q "^SIGNOFF PARTIAL"' _ "$@"
}

signoff_step function signoff/rqc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
step flow make ci-flow
signoff_step early signoff/rqc.toml --early build/pnr/3_place.def --out build/signoff/ci_early
step flow-checks make test-flow-checks
step floorplan-check-case make test-check-floorplan
step equivalence-case make test-equivalence
step scan-sim make scan-sim
step scan-sim-case make test-scan-sim
step xcheck make xcheck-rtl xcheck-netlist
step xcheck-case make test-xcheck

echo "ci: $passed passed, $failed failed${failures:+ (${failures[*]})}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
