#!/usr/bin/env bash
# The power cases read the top's final files and build/sta/power, so they run after sta-power.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/sta/bad}
cases=tests/cases/sta
lane_odb=${LANE_ODB:-build/sfc_lane/6_final.odb}
top_odb=${TOP_ODB:-build/sfc_top/6_final.odb}
power=${POWER:-build/sta/power}
mkdir -p "$out"
sta_run="sta -no_init -exit -threads 2"
status=0

# name, expected message, command
run_case() {
    local name=$1 expected=$2
    shift 2
    local log=$out/$name.log
    if env OUT="$out/$name" "$@" >"$log" 2>&1; then
        echo "FAIL $name: the script passed"
        status=1
    elif grep -E "^FAIL .*$expected" "$log" >/dev/null; then
        echo "PASS $name: $(grep -E '^FAIL ' "$log" | head -n 1 | cut -c 1-160)"
    else
        echo "FAIL $name: no failure matching '$expected', last lines of $log:"
        tail -n 5 "$log" | sed 's/^/    /'
        status=1
    fi
}

run_case flat_unconstrained "unconstrained endpoints, for example out_valid" \
    CORNER=SS LEVEL=sfc_lane MODE=func SDC=$cases/unconstrained.sdc $sta_run scripts/flat_timing.tcl
run_case flat_negative_slack "setup slack is -[0-9.]+ ps" \
    CORNER=SS LEVEL=sfc_lane MODE=func SDC=$cases/negative_slack.sdc $sta_run scripts/flat_timing.tcl
# scan_en to scan_out in shift with a pending list that does not hold that miss, in the session with
# the lanes as views, which needs no port reference from another session
run_case flat_scan_out_not_listed "setup slack is -[0-9.]+ ps" \
    CORNER=SS MODE=shift LANE_VIEW=${LANE_VIEWS:-build/lane_views}/sfc_lane_ss.lib PENDING=$cases/no_pending.txt \
    $sta_run scripts/flat_timing.tcl
run_case flat_no_parasitics "loaded drivers have no parasitics" \
    CORNER=FF LEVEL=sfc_lane MODE=func LANE_SPEF=$cases/empty.spef $sta_run scripts/flat_timing.tcl
run_case flat_missing_spef "missing-file.spef is missing" \
    CORNER=FF LEVEL=sfc_lane MODE=func LANE_SPEF=$cases/missing-file.spef $sta_run scripts/flat_timing.tcl
run_case flat_missing_reference "missing-reference.pins is missing, so the port delays have no reference register" \
    CORNER=FF MODE=func REFERENCE=$cases/missing-reference.pins $sta_run scripts/flat_timing.tcl
run_case flat_reference_pin "names u_decoder.coord_word\[999\].* which the flat design lacks" \
    CORNER=FF MODE=func REFERENCE=$cases/missing_reference_pin.pins $sta_run scripts/flat_timing.tcl
run_case clock_stopped "clk reaches no register" \
    CORNER=TT LEVEL=sfc_lane SDC=$cases/stopped_clock.sdc $sta_run scripts/clock_tree.tcl
run_case vt_slvt "SLVT is [0-9.]+% of the cells, above 25%" \
    CASE=$cases/slvt_swap.tcl LANE_ODB=$lane_odb TOP_ODB=$top_odb \
    openroad -exit -no_init -threads 2 scripts/vt_share.tcl
run_case power_bench_fail "bench_fail.log holds no complete power window" \
    CORNER=TT WORKLOAD_SAIF=$power/workload.saif BIST_SAIF=$power/bist.saif \
    WORKLOAD_LOG=$power/workload_end.log BIST_LOG=$cases/bench_fail.log $sta_run scripts/power_peak.tcl
run_case power_empty_saif "activity of [0-9.]+% of the pins" \
    CORNER=TT WORKLOAD_SAIF=$power/workload.saif BIST_SAIF=$cases/empty.saif \
    WORKLOAD_LOG=$power/workload_end.log BIST_LOG=$power/bist_end.log $sta_run scripts/power_peak.tcl
# the two windows swapped, so that the BIST window is the larger
run_case power_bist_peak "BIST on all 20 macros is the peak" \
    CORNER=TT WORKLOAD_SAIF=$power/bist.saif BIST_SAIF=$power/workload.saif \
    WORKLOAD_LOG=$power/bist_end.log BIST_LOG=$power/workload_end.log $sta_run scripts/power_peak.tcl
run_case power_groups_no_activity "missing-activity.saif is missing or empty" \
    LEVEL=sfc_lane ODB=$lane_odb SPEF=${LANE_SPEF:-build/sfc_lane/6_final.spef} ACTIVITY=$cases/missing-activity.saif \
    SCOPE=sfc_power_tb/bench/dut/u_lane0 openroad -exit -no_init -threads 2 scripts/power_groups.tcl
exit $status
