#!/usr/bin/env bash
# ============================================================================
# ci.sh   Continuous integration steps in three phases
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"

make lock cases-current scan-shift-sim-case scan-shift-sim-bad check-antenna-deck-bad || exit 1

status=0

start() {
    local step=$1
    shift
    make "$@" > "$logs/$step.log" 2>&1 &
    eval "${step}_job=$!"
}

finish() {
    local step=$1
    local job_variable=${step}_job
    if wait "${!job_variable}"; then
        echo "ci: $step passed"
    else
        echo "ci: $step FAILED"
        status=1
    fi
    tail -n 40 "$logs/$step.log"
}

# ----------------------------------------------------------------------------
# Phase 1: flow beside the short steps
# ----------------------------------------------------------------------------

# Thread counts are pinned so that every phase fits the machine's 15 cores.
# The flow keeps the 6 threads of the recorded placements, because the
# placer gives the same database only at the same thread count. Bench and
# coverage each spend about a minute in the compiler.
start flow     flow FLOW_THREADS=6
start unit     -j 3 unit
start bench    bench SIGNOFF_THREADS=2
start coverage coverage SIGNOFF_THREADS=2

finish unit
finish bench
finish coverage

# ----------------------------------------------------------------------------
# Phase 2: mutants on the threads that the short steps held
# ----------------------------------------------------------------------------

start mutants mutants SIGNOFF_THREADS=7

# ----------------------------------------------------------------------------
# Phase 3: early sign-off as soon as the placed database exists
# ----------------------------------------------------------------------------

finish flow
if [ $status -eq 0 ]; then
    start early early SIGNOFF_THREADS=4
    finish early
fi

finish mutants
[ $status -eq 0 ] || exit 1
echo "ci: every step passed"
