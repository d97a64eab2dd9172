#!/usr/bin/env bash
# ============================================================================
# signoff.sh   Sign-off of both variants, then the own checks
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/cardston.toml
threads=${SIGNOFF_THREADS:-4}
stage=${STAGE:-6_final}
out=build/signoff
summary=$out/summary.txt
mkdir -p "$out"
: > "$summary"

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------

# The variants differ only in the power workload, so they run side by
# side, each with its own thread count and out folder. SIGNOFF_RECORD=1
# has each write its figures to runs/signoff.csv (--record); both write
# that one file, so they then run one after the other. SIGNOFF_RECORD set
# to a variant's name has that variant alone record, and the two run side
# by side. SIGNOFF_RECORD=split has func record in its whole run and the
# shift figures recorded by a run of the checks that give them alone
# (--only with --record renews those checks' figures), started first
# beside the two whole runs. It ends long before the whole shift run
# reaches its record check, which then compares the whole run's figures
# with the recorded ones; should it not, that check reads open.
# SIGNOFF_RELEASE=1 applies the release bars (--release).
record=${SIGNOFF_RECORD:-}
case "$record" in
    ""|1|func|shift|split) ;;
    *) echo "signoff.sh: SIGNOFF_RECORD is 1, func, shift or split, not '$record'"; exit 2 ;;
esac
sequential=
[ "$record" = 1 ] && sequential=1
status=0
record_checks=bench,size,placement,routing,exceptions,constrained,slack,power
if [ "$record" = split ]; then
    signoff run "$config" -D variant=shift -D stage=$stage -j "$threads" --only "$record_checks" \
        --record --out "$out/record-shift" > "$out/run-record-shift.log" 2>&1 &
    job_record=$!
    record=func
fi
for variant in func shift; do
    options=()
    if [ "$record" = 1 ] || [ "$record" = "$variant" ]; then
        options+=(--record)
    fi
    [ -n "${SIGNOFF_RELEASE:-}" ] && options+=(--release)
    signoff run "$config" -D variant=$variant -D stage=$stage -j "$threads" "${options[@]}" \
        --out "$out/cardston-$variant" > "$out/run-$variant.log" 2>&1 &
    eval "job_$variant=$!"
    if [ -n "$sequential" ]; then
        wait $!
        eval "result_$variant=$?"
    fi
done
for variant in func shift; do
    job=job_$variant
    if [ -n "$sequential" ]; then
        result_name=result_$variant
        result=${!result_name}
    else
        wait "${!job}"
        result=$?
    fi
    verdict=$(tail -n 1 "$out/run-$variant.log")
    echo "signoff $variant: $verdict (exit $result)" | tee -a "$summary"
    [ $result -eq 0 ] || status=1
done

if [ -n "${job_record:-}" ]; then
    wait "$job_record"
    result=$?
    verdict=$(tail -n 1 "$out/run-record-shift.log")
    echo "signoff shift record ($record_checks): $verdict (exit $result)" | tee -a "$summary"
    [ $result -eq 0 ] || status=1
fi

# ----------------------------------------------------------------------------
# Power and IR of the other workloads
# ----------------------------------------------------------------------------

# Memory BIST and the capture burst are power workloads of their own,
# held to the same drop limit. They run after the variants, so that the
# variants' layout checks have the machine to themselves.
for variant in mbist capture; do
    signoff run "$config" --only power,ir -D variant=$variant -D stage=$stage -j "$threads" \
        --out "$out/power-$variant" > "$out/run-power-$variant.log" 2>&1 &
    eval "job_$variant=$!"
done
for variant in mbist capture; do
    job=job_$variant
    wait "${!job}"
    result=$?
    verdict=$(tail -n 1 "$out/run-power-$variant.log")
    echo "signoff power $variant: $verdict (exit $result)" | tee -a "$summary"
    [ $result -eq 0 ] || status=1
done

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# A failing check is open when signoff/pending lists its key, else it fails
# the run. Each check runs whatever the others gave.
spef=$out/cardston-func/parasitics/slow_1p08V_125C.spef
own_checks=(
    "check-clocks:insertion_delay clock_skew"
    "check-hold-area:hold_buffer_area"
    "check-utilization:core_utilization"
    "check-floorplan:scan_chain_floorplan"
    "check-floorplan-routed:routed_floorplan"
    "check-floorplan-routed-bad:routed_floorplan"
    "scan-shift-sim:scan_shift_simulation"
    "reset-x-sim:reset_x_simulation"
)
for entry in "${own_checks[@]}"; do
    target=${entry%%:*}
    keys=${entry#*:}
    log=$out/own-$target.log
    make --no-print-directory "$target" STAGE="$stage" SPEF="$spef" > "$log" 2>&1
    if [ $? -eq 0 ]; then
        echo "own $target: PASS" | tee -a "$summary"
        continue
    fi
    listed=0
    for key in $keys; do
        grep -q "^$key " signoff/pending && listed=1
    done
    if [ $listed -eq 1 ]; then
        echo "own $target: OPEN (listed in signoff/pending as $keys)" | tee -a "$summary"
    else
        echo "own $target: FAIL" | tee -a "$summary"
        status=1
    fi
done

echo "summary in $summary"
exit $status
