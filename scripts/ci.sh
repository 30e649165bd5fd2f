#!/usr/bin/env bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
threads="${THREADS:-8}"

# Run one step and count it
step() {
    local name="$1"
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: PASS ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# Require a signoff verdict line
verdict() {
    local log="$1"
    shift
    signoff "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' && [ "$status" -eq 0 ]
}

mkdir -p build/ci

# Check the model and its cases
step model python3 model/test_model.py
step cases python3 model/gen_cases.py --check
step cases_b0 python3 model/gen_cases.py --stepping B0 --check

# Wait for a step that runs in the background and show its log
finish() {
    local pid="$1" log="$2"
    wait "$pid"
    local status=$?
    cat "$log"
    return $status
}

# Run the bench, coverage and mutants beside the build through placement
# The simulations and the placer use different cores, and together they
# take about as long as the build alone.
verdict build/ci/function.log run signoff/cieza_ce.toml \
    --only lock,design,bench,coverage,mutants --out build/ci/function >/dev/null 2>&1 &
function_pid=$!
step place make place THREADS="$threads"
step function finish "$function_pid" build/ci/function.log

# Hold the placed design to its constraints and floorplan
step early verdict build/ci/early.log run signoff/cieza_ce.toml \
    --early build/cieza_ce/place/cieza_ce.odb
step floorplan make check_place THREADS="$threads"
step four_state make four_state
step scan make scan_sim THREADS="$threads"

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
