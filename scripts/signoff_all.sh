#!/usr/bin/env bash
# make signoff: every level from its sources to GDS and views, the sign-off command at each level, the
# project's own checks on the final netlists and layouts, and the layout digests against the committed
# ones. The lane's sign-off runs while the top is built. Once the top is built, the checks, which only
# read the final files and each write a folder of their own, run side by side in four groups: the
# top's sign-off; the gate-level benches (the chain description first, then the three benches and
# the bad inputs together); the timing reports, the final floorplan checks and the digests; and the
# peak power, then the bad timing inputs. Every step runs even when an earlier one fails, except
# that nothing runs after a failed build, and each prints its wall time.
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

# the benches read the description that the chains step wrote
gates() {
    step chains make gates-description
    step scan_shift make gates-scan GATES_DESCRIBED=1 &
    step bist make gates-bist GATES_DESCRIBED=1 &
    step four_state make gates-four-state GATES_DESCRIBED=1 &
    step gates_bad make gates-bad GATES_DESCRIBED=1 GATES_BAD_JOBS=3 &
    wait
}

timing() {
    step flat_timing make sta-flat
    step clock_tree make sta-clocks
    step vt_share make sta-vt
    step floorplan_top make check-final-top
    step digests make digests-check digests-bad
}

# The workload's and BIST's activity windows are simulated side by side; the bad timing inputs read
# them, so they come after.
power() {
    step power_peak make -j 2 sta-power
    step sta_bad make sta-bad
}

start=$SECONDS
step build_lane make lane-gds lane-views handoff-lane
{
    step signoff_lane verdict sfc_lane 4
    step floorplan_lane make check-final-lane
} &
lane_checks=$!

step build make all
wait $lane_checks
built=$SECONDS

# The checks read the final layouts, and some make targets behind them would build the top again
# from the stage that failed: after a failed build they are not run, and the run fails.
if grep -q '^FAIL' "$out/build.status"; then
    echo "failed: build; the checks after it were not run"
    exit 1
fi

step signoff_top verdict sfc_top 6 &
gates &
timing &
power &
wait
echo "build $((built - start)) s, checks after it $((SECONDS - built)) s"

echo
failed=$(grep -l '^FAIL' "$out"/*.status 2>/dev/null | xargs -r -n 1 basename | sed 's/\.status$//' | tr '\n' ' ')
if [ -n "$failed" ]; then
    echo "failed: $failed"
    exit 1
fi
if [ "$(ls "$out"/*.status | wc -l)" -ne 17 ]; then
    echo "failed: $(ls "$out"/*.status | wc -l) of 17 steps reported"
    exit 1
fi
echo "every step passed"
