#!/usr/bin/env bash
# ============================================================================
# signoff.sh   Sign-off of both variants, the other power workloads and the own checks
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
# (--only with --record renews those checks' figures and keeps the other
# rows), started first beside the two whole runs. It ends long before the
# whole shift run reaches its record check, which reads runs/signoff.csv
# when it runs and so compares the whole run's figures with those just
# recorded; a partial run showed both (a shift row written while the run
# was under way was compared, and a func --record run kept the shift rows).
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

# ----------------------------------------------------------------------------
# Power and IR of the other workloads
# ----------------------------------------------------------------------------

# Memory BIST and the capture burst are power workloads of their own,
# held to the same drop limit. They start once the split's partial run has
# ended, else once the variants have, so that at most three sign-off runs
# share the machine.
power_runs() {
    local variant job result verdict
    for variant in mbist capture; do
        signoff run "$config" --only power,ir -D variant=$variant -D stage=$stage -j "$threads" \
            --out "$out/power-$variant" > "$out/run-power-$variant.log" 2>&1 &
        eval "local job_$variant=$!"
    done
    for variant in mbist capture; do
        job=job_$variant
        wait "${!job}"
        result=$?
        verdict=$(tail -n 1 "$out/run-power-$variant.log")
        echo "signoff power $variant: $verdict (exit $result)" | tee -a "$summary"
        [ $result -eq 0 ] || echo fail >> "$out/power.status"
    done
}

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# A failing check is open when signoff/pending lists its key, else it fails
# the run. Each check runs whatever the others gave. They read the func
# variant's slow SPEF, so they start once that run's parasitics check has
# printed its verdict (or the run has ended), beside the layout checks.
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
own_runs() {
    local entry target keys log listed key
    while kill -0 "$job_func" 2>/dev/null \
        && ! grep -qE '^[A-Z/]+ +parasitics ' "$out/run-func.log" 2>/dev/null; do
        sleep 30
    done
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
            echo fail >> "$out/own.status"
        fi
    done
}

rm -f "$out/power.status" "$out/own.status"
own_runs &
job_own=$!
if [ -n "${job_record:-}" ]; then
    wait "$job_record"
    result=$?
    verdict=$(tail -n 1 "$out/run-record-shift.log")
    echo "signoff shift record ($record_checks): $verdict (exit $result)" | tee -a "$summary"
    [ $result -eq 0 ] || status=1
    power_runs &
    job_power=$!
fi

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

if [ -n "${job_power:-}" ]; then
    wait "$job_power"
else
    power_runs
fi
wait "$job_own"
[ -s "$out/power.status" ] && status=1
[ -s "$out/own.status" ] && status=1

echo "summary in $summary"
exit $status
