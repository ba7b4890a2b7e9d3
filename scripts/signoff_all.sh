#!/usr/bin/env bash
# make signoff: every level from its sources to GDS and views, the sign-off command at each level
# (lane first, since the top's levels check reads the lane's run), then the project's own checks on
# the final netlists and layouts. Every step runs even when an earlier one fails.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_all
mkdir -p "$out"
failed=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), see $out/$name.log"
        tail -n 5 "$out/$name.log" | sed 's/^/    /'
    fi
}

# the verdict of a full run: PASS, or OPEN with every miss in signoff/pending
verdict() {
    signoff run "signoff/$1.toml" -j "${SIGNOFF_CORES:-8}" || return 1
}

step build make all
step signoff_lane verdict sfc_lane
step signoff_top verdict sfc_top
step floorplan_lane make check-final-lane
step floorplan_top make check-final-top
step chains make gates-description
step scan_shift make gates-scan
step bist make gates-bist
step four_state make gates-four-state
step gates_bad make gates-bad
step flat_timing make sta-flat
step clock_tree make sta-clocks
step vt_share make sta-vt
step power_peak make sta-power
step sta_bad make sta-bad

echo
if [ ${#failed[@]} -gt 0 ]; then
    echo "failed: ${failed[*]}"
    exit 1
fi
echo "every step passed"
