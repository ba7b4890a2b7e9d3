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
for file in "$design" "$probe"; do
  if [ ! -f "$file" ]; then
    echo "FAIL head latency: no $file"
    exit 1
  fi
done
models=(tb/models/*.sv)
if [ ! -f "${models[0]}" ]; then
  echo "FAIL head latency: no macro models in tb/models"
  exit 1
fi
mkdir -p "$folder/runs"

# sources, options and runs of the bench
read_design='
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
def defines(entries):
    if isinstance(entries, dict):
        return [f"+define+{name}={value}" for name, value in entries.items()]
    return [f"+define+{entry}" for entry in entries or []]
part = sys.argv[2]
if part == "sources":
    print(*design["files"], *bench["files"], sep="\n")
elif part == "options":
    print("--top-module", bench["top"], "--timescale", bench.get("timescale") or "1ns/1ps", sep="\n")
    print(*[f"+incdir+{folder}" for folder in (design.get("inc") or []) + (bench.get("inc") or [])], sep="\n")
    print(*defines(design.get("defines")) + defines(bench.get("defines")), sep="\n")
elif part == "period":
    print(design["clocks"][0]["period_ns"])
elif part == "runs":
    if not bench["plusargs"]:
        sys.exit("the bench lists no runs")
    print(*bench["plusargs"], sep="\n")
'
for part in sources options period runs; do
  if ! python3 -c "$read_design" "$design" "$part" | sed '/^$/d' > "$folder/$part.txt"; then
    echo "FAIL head latency: $design gives no bench $part"
    exit 1
  fi
done
mapfile -t sources < "$folder/sources.txt"
mapfile -t options < "$folder/options.txt"
mapfile -t runs < "$folder/runs.txt"
period=$(cat "$folder/period.txt")

# The clock gate is the only kit cell in the RTL. Its model is written here with the cell's function
# (a latch open while CLK is low, on ENA or SE), since the kit's own model needs four-state primitives.
cat > "$folder/cells.sv" <<'CELLS'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enabled;
  always_latch
    if (!CLK)
      enabled <= ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
CELLS

# build
start=$(date +%s)
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    "${options[@]}" -Mdir "$folder/obj" -o sim \
    "$folder/cells.sv" "${models[@]}" "${sources[@]}" "$probe" > "$folder/build.log" 2>&1; then
  grep -E "%Error" "$folder/build.log" | head -20
  echo "FAIL head latency: the bench does not build, see $folder/build.log"
  exit 1
fi
built=$(date +%s)

# runs
failed=0
total_heads=0
total_runs=0
largest=-1
idle_runs=()
printf "%-64s %6s %8s %8s  %s\n" run heads stopped largest histogram
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  log=$folder/runs/$name.log
  read -ra arguments <<< "$plusargs"
  # random initial values come from one fixed seed unless the run's own plusargs give another
  timeout "$limit" "$folder/obj/sim" +verilator+seed+1 "${arguments[@]}" "+period_ns=$period" > "$log" 2>&1
  status=$?
  total_runs=$((total_runs + 1))

  if [ $status -eq 124 ]; then
    echo "FAIL run $name: no result within $limit s, see $log"
    failed=1
    continue
  fi
  if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$log" || grep -qE "^BENCH FAIL|%Error|Assertion failed" "$log"; then
    echo "FAIL run $name: exit $status without a clean BENCH PASS, see $log"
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
