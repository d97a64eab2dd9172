#!/usr/bin/env bash
# ============================================================================
# ci.sh   Continuous integration steps, four at a time
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"

make lock cases-current scan-shift-sim-case scan-shift-sim-bad || exit 1

# Unit benches, the testbench with mutants, the flow run and coverage side by
# side. Thread counts are pinned so that the four fit the machine's 15 cores.
# Coverage gets two, because most of its time goes into one compiler job.
make -j 3 unit > "$logs/unit.log" 2>&1 &
unit_job=$!
make bench-ci SIGNOFF_THREADS=4 > "$logs/bench.log" 2>&1 &
bench_job=$!
make flow FLOW_THREADS=6 > "$logs/flow.log" 2>&1 &
flow_job=$!
make coverage SIGNOFF_THREADS=2 > "$logs/coverage.log" 2>&1 &
coverage_job=$!

status=0
for step in unit bench flow coverage; do
    job_variable=${step}_job
    if wait "${!job_variable}"; then
        echo "ci: $step passed"
    else
        echo "ci: $step FAILED"
        status=1
    fi
    tail -n 40 "$logs/$step.log"
done
[ $status -eq 0 ] || exit 1

make early || exit 1
echo "ci: every step passed"
