#!/usr/bin/env bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
# Placement, the longest step, gives the same database at any thread
# count (runs/rebuild_spread.rst), so it takes every core of the machine.
# (THREADS is not read here: the Makefile exports its own default of 8.)
threads="${CI_THREADS:-$(nproc)}"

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
step cases_c1 python3 model/gen_cases.py --stepping C1 --check
step masks_check "${PYTHON_EXE:-python3}" scripts/test_check_masks.py

# Wait for a step that runs in the background and show its log
finish() {
    local pid="$1" log="$2"
    wait "$pid"
    local status=$?
    cat "$log"
    return $status
}

# Patch the C0 RTL for the C0 steps below, and C1's and C2's RTL and bench
step rtl_c0 make rtl_c0
step rtl_c1 make rtl_c1 tb_c1
step rtl_c2 make rtl_c2 tb_c2

# Run the bench, coverage, mutants and the four-state simulation beside
# the build through placement. They use other cores than the placer's
# threads, and together they take less time than the build.
verdict build/ci/function.log run signoff/cieza_ce.toml \
    --only lock,design,bench,coverage,mutants --out build/ci/function >/dev/null 2>&1 &
function_pid=$!
make four_state >build/ci/four_state.log 2>&1 &
four_state_pid=$!

# Synthesize and place C0, and run its bench at both grades and its
# four-state simulation, also beside A0's placement
# Each bench run gets four cores, so that the two leave most of the
# machine to the placers and to A0's runs.
make synth_c0 >build/ci/synth_c0.log 2>&1 &
synth_c0_pid=$!
# C0's placement waits for its synthesis, since two makes must not build
# one folder at once.
(while kill -0 "$synth_c0_pid" 2>/dev/null; do sleep 5; done
 make place_c0 THREADS="$threads") >build/ci/place_c0.log 2>&1 &
place_c0_pid=$!
verdict build/ci/function_c0.log run signoff/cieza_ce_c0.toml \
    --only design,bench -j 4 --out build/ci/function_c0 >/dev/null 2>&1 &
function_c0_pid=$!
verdict build/ci/function_c0_1200.log run signoff/cieza_ce_c0_1200.toml \
    --only design,bench -j 4 --out build/ci/function_c0_1200 >/dev/null 2>&1 &
function_c0_1200_pid=$!
DESIGN_JSON=design_c0.json scripts/sim_four_state --out build/cieza_ce_c0/verify/four_state \
    >build/ci/four_state_c0.log 2>&1 &
four_state_c0_pid=$!
# C1's bench on its RTL at 1.066 GHz, also beside the placers
verdict build/ci/function_c1.log run signoff/cieza_ce_c1.toml \
    --only design,bench -j 4 --out build/ci/function_c1 >/dev/null 2>&1 &
function_c1_pid=$!
# C2's bench on its RTL at 1.066 GHz
verdict build/ci/function_c2.log run signoff/cieza_ce_c2.toml \
    --only design,bench -j 4 --out build/ci/function_c2 >/dev/null 2>&1 &
function_c2_pid=$!

step place make place THREADS="$threads"
step function finish "$function_pid" build/ci/function.log
step four_state finish "$four_state_pid" build/ci/four_state.log
step synth_c0 finish "$synth_c0_pid" build/ci/synth_c0.log
step function_c0 finish "$function_c0_pid" build/ci/function_c0.log
step function_c0_1200 finish "$function_c0_1200_pid" build/ci/function_c0_1200.log
step four_state_c0 finish "$four_state_c0_pid" build/ci/four_state_c0.log
step function_c1 finish "$function_c1_pid" build/ci/function_c1.log
step function_c2 finish "$function_c2_pid" build/ci/function_c2.log
step place_c0 finish "$place_c0_pid" build/ci/place_c0.log

# Hold the placed design to its constraints and floorplan, and shift the
# chains, side by side
verdict build/ci/early.log run signoff/cieza_ce.toml \
    --early build/cieza_ce/place/cieza_ce.odb >/dev/null 2>&1 &
early_pid=$!
scripts/sim_scan --database build/cieza_ce/place/cieza_ce.odb --out build/cieza_ce/verify/scan \
    >build/ci/scan.log 2>&1 &
scan_pid=$!
step floorplan make check_place THREADS="$threads"
step early finish "$early_pid" build/ci/early.log
step scan finish "$scan_pid" build/ci/scan.log

# The same for C0's placement, at 1.2 GHz
verdict build/ci/early_c0.log run signoff/cieza_ce_c0_1200.toml \
    --early build/cieza_ce_c0/place/cieza_ce.odb >/dev/null 2>&1 &
early_c0_pid=$!
scripts/sim_scan --database build/cieza_ce_c0/place/cieza_ce.odb --out build/cieza_ce_c0/verify/scan \
    >build/ci/scan_c0.log 2>&1 &
scan_c0_pid=$!
step floorplan_c0 make check_place_c0 THREADS="$threads"
step early_c0 finish "$early_c0_pid" build/ci/early_c0.log
step scan_c0 finish "$scan_c0_pid" build/ci/scan_c0.log

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
