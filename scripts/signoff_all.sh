#!/usr/bin/env bash
# make signoff: every level from its sources to GDS and views, the sign-off command at each level and
# the project's own checks on the final netlists and layouts. The lane's sign-off runs while the top
# is built, and the top's sign-off runs beside the project's checks, which only read the final files.
# The top's levels check reads the lane's run, so the top's sign-off waits for it. Every step runs
# even when an earlier one fails.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_all
mkdir -p "$out"
rm -f "$out"/*.status

# A step writes its log and a status file; the verdicts are read from the status files at the end.
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" | tee "$out/$name.status"
    else
        echo "FAIL $name ($((SECONDS - start)) s), see $out/$name.log" | tee "$out/$name.status"
        tail -n 5 "$out/$name.log" | sed 's/^/    /'
    fi
}

# the verdict of a full run: PASS, or OPEN with every miss in signoff/pending
verdict() {
    signoff run "signoff/$1.toml" -j "$2" || return 1
}

gates() {
    step chains make gates-description
    step scan_shift make gates-scan
    step bist make gates-bist
    step four_state make gates-four-state
    step gates_bad make gates-bad
}

timing() {
    step flat_timing make sta-flat
    step clock_tree make sta-clocks
    step vt_share make sta-vt
}

step build_lane make lane-gds lane-views handoff-lane
{
    step signoff_lane verdict sfc_lane 4
    step floorplan_lane make check-final-lane
} &
lane_checks=$!

step build make all
wait $lane_checks

step signoff_top verdict sfc_top 6 &
top_signoff=$!
step floorplan_top make check-final-top
gates &
gates_run=$!
timing
step power_peak make sta-power
step sta_bad make sta-bad
wait $top_signoff $gates_run

echo
failed=$(grep -l '^FAIL' "$out"/*.status 2>/dev/null | xargs -r -n 1 basename | sed 's/\.status$//' | tr '\n' ' ')
if [ -n "$failed" ]; then
    echo "failed: $failed"
    exit 1
fi
if [ "$(ls "$out"/*.status | wc -l)" -ne 16 ]; then
    echo "failed: $(ls "$out"/*.status | wc -l) of 16 steps reported"
    exit 1
fi
echo "every step passed"
