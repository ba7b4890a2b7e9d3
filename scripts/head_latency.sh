#!/usr/bin/env bash
# Largest head latency over every run of the top bench, from a probe bound into sfc_top.
set -uo pipefail

folder=${HEAD_LATENCY_DIR:-build/head_latency}
budget=${BUDGET:-10}
limit=${HEAD_LATENCY_TIMEOUT:-300}
threads=${HEAD_LATENCY_THREADS:-3}
design=designs/sfc_top.json
probe=tb/probes/sfc_head_latency_probe.sv
export TMPDIR=/tmp

if ! [[ $budget =~ ^[0-9]+$ ]] || [ "$budget" -lt 1 ]; then
  echo "FAIL head latency: BUDGET '$budget' is not a positive whole number of cycles"
  exit 1
fi
for file in "$design" "$probe" scripts/top_bench.sh; do
  if [ ! -f "$file" ]; then
    echo "FAIL head latency: no $file"
    exit 1
  fi
done
mkdir -p "$folder/runs"

# sources, options and runs of the bench, and the clock gate's model
source scripts/top_bench.sh
read_top_bench "$design" "$folder" "head latency"
write_cell_models "$folder"

# build
start=$(date +%s)
build_top_bench "$folder" "$threads" "$probe" "head latency"
built=$(date +%s)

# runs
failed=0
total_heads=0
total_runs=0
largest=-1
idle_runs=()
printf "%-64s %6s %8s %8s  %s\n" run heads stopped largest histogram
for plusargs in "${runs[@]}"; do
  total_runs=$((total_runs + 1))
  if ! run_top_bench "$folder" "$plusargs" "$limit"; then
    failed=1
    continue
  fi
  line=$(grep "^HEAD_LATENCY " "$log")
  if [ "$(echo "$line" | grep -c .)" -ne 1 ] \
      || ! [[ $line =~ ^HEAD_LATENCY\ heads=([0-9]+)\ stopped=([0-9]+)\ max=([0-9]+|none)\ histogram(( [0-9]+:[0-9]+)*)$ ]]; then
    echo "FAIL run $name: no single readable HEAD_LATENCY line, see $log"
    failed=1
    continue
  fi
  heads=${BASH_REMATCH[1]}
  stopped=${BASH_REMATCH[2]}
  most=${BASH_REMATCH[3]}
  histogram=${BASH_REMATCH[4]# }
  if [ "$heads" -eq 0 ]; then
    most=-
    histogram="no head timed"
    idle_runs+=("$name")
  elif [ "$most" = none ]; then
    echo "FAIL run $name: $heads heads but no largest age"
    failed=1
    continue
  elif [ "$most" -gt "$largest" ]; then
    largest=$most
  fi
  total_heads=$((total_heads + heads))
  printf "%-64s %6s %8s %8s  %s\n" "$name" "$heads" "$stopped" "$most" "$histogram"
done
finished=$(date +%s)
printf "%-64s %6s %8s %8s\n" "total ($total_runs runs)" "$total_heads" "" "$([ "$largest" -ge 0 ] && echo "$largest" || echo -)"
for name in "${idle_runs[@]}"; do
  echo "note: run $name timed no head"
done
echo "build $((built - start)) s, runs $((finished - built)) s"

if [ $failed -ne 0 ]; then
  echo "FAIL head latency: not every run gave its figure"
  exit 1
fi
if [ "$total_heads" -eq 0 ]; then
  echo "FAIL head latency: no run timed a head"
  exit 1
fi
echo "FIGURE head_latency $largest"

# The RTL check allows an age of at most 9 while the beat is not yet out, and the age counts once
# more into the cycle in which the beat is valid, so an age equal to the budget still passes.
if [ "$largest" -gt "$budget" ]; then
  echo "FAIL head latency: largest $largest cycles over $total_heads heads in $total_runs runs (budget $budget)"
  exit 1
fi
echo "PASS head latency: largest $largest cycles over $total_heads heads in $total_runs runs (budget $budget)"
