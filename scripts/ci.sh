#!/usr/bin/env bash
# Runs every CI step in order, prints one line per step and a closing count.
# A step that cannot run counts as failed.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/    /'
    fi
}

# the verdict line of a signoff run must be one that the run allows
verdict() {
    local log=$1
    shift
    signoff run "$@" >"$log" 2>&1
    local status=$?
    tail -n 1 "$log"
    [ $status -eq 0 ] || return 1
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' || return 1
}

signoff_function() {
    local level=$1
    verdict "$out/signoff_$level.txt" "signoff/$level.toml" --only "$SIGNOFF_FUNCTION" --out "$out/signoff_$level"
}

early() {
    local level=$1 database=$2
    verdict "$out/early_$level.txt" "signoff/$level.toml" --early "$database" --out "$out/early_$level"
}

# the committed cases must be what the generator writes
cases_current() {
    python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases
}

# the head latency probe fails on a budget below its figure
head_latency_bad() {
    ! BUDGET=9 make bench-head-latency > "$out/head_latency_bad.txt" 2>&1 &&
        grep -Eq '^FAIL head latency: largest [0-9]+ cycles .*\(budget 9\)' "$out/head_latency_bad.txt"
}

SIGNOFF_FUNCTION=${SIGNOFF_FUNCTION:-lock,design,bench,mutants,coverage}

step model python3 tests/test_model.py
step cases cases_current
step layout_digest python3 tests/test_layout_digest.py
step signoff_lane signoff_function sfc_lane
step signoff_top signoff_function sfc_top
step head_latency make bench-head-latency
step head_latency_bad head_latency_bad
step flow_lane make ci-lane
step flow_lane_bad make test-lane-checks
step early_lane early sfc_lane build/sfc_lane/3_1_global.odb
step scan_lane make lane-scan
step floorplan_lane make check-floorplan-lane
step views_lane make lane-views LANE_VIEW_SOURCE=3_scan
step scan_top make top-scan LANE_VIEW_SOURCE=3_scan
step early_top early sfc_top build/sfc_top/3_1_global.odb
step floorplan_top make check-floorplan-top LANE_VIEW_SOURCE=3_scan
step floorplan_bad make check-floorplan-bad LANE_VIEW_SOURCE=3_scan

echo
[ $failed -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
