#!/usr/bin/env bash
# Every output port of sfc_top and of each sfc_lane, cycle by cycle over every bench run, against
# release 1.0's RTL. "bad" compares a copy of the working RTL with one lane output a cycle late.
set -uo pipefail

mode=${1:-good}
folder=${CYCLE_COMPARE_DIR:-build/cycle_compare}
reference=${CYCLE_COMPARE_REFERENCE:-b19b9fd}
limit=${CYCLE_COMPARE_TIMEOUT:-300}
threads=${CYCLE_COMPARE_THREADS:-2}
top_probe=tb/probes/sfc_cycle_top_probe.sv
lane_probe=tb/probes/sfc_cycle_lane_probe.sv
export TMPDIR=/tmp

fail() {
  echo "FAIL cycle compare: $*"
  exit 1
}

case $mode in
  good|bad) ;;
  *) fail "mode '$mode' is neither good nor bad" ;;
esac
for file in designs/sfc_top.json designs/sfc_lane.json signoff/sfc_lane.toml tb/sfc_tb.sv tb/sfc_lane_tb.sv \
    "$top_probe" "$lane_probe"; do
  [ -f "$file" ] || fail "no $file"
done
models=(tb/models/*.sv)
[ -f "${models[0]}" ] || fail "no macro models in tb/models"
git cat-file -e "$reference^{commit}" 2>/dev/null || fail "no commit $reference"
mkdir -p "$folder"

# runs and options of both benches
# The top bench runs every plusargs line of both designs. The lane bench runs the lane's extra bench.
read_benches='
import json, sys, tomllib
part, folder = sys.argv[1], sys.argv[2]
def defines(entries):
    if isinstance(entries, dict):
        return [f"+define+{name}={value}" for name, value in entries.items()]
    return [f"+define+{entry}" for entry in entries or []]
top_runs = []
for name in ("designs/sfc_top.json", "designs/sfc_lane.json"):
    bench = json.load(open(name))["bench"]
    if bench["top"] != "sfc_tb":
        sys.exit(f"{name} names bench {bench['top']}, not sfc_tb")
    top_runs += [run for run in bench["plusargs"] if run not in top_runs]
lane_runs = [run for extra in tomllib.load(open("signoff/sfc_lane.toml", "rb")).get("extra_bench", [])
             if extra["top"] == "sfc_lane_tb" for run in extra["plusargs"]]
if not top_runs or not lane_runs:
    sys.exit("a bench lists no runs")
design = json.load(open("designs/sfc_top.json"))
bench = design["bench"]
open(f"{folder}/top_runs.txt", "w").write("\n".join(top_runs) + "\n")
open(f"{folder}/lane_runs.txt", "w").write("\n".join(lane_runs) + "\n")
open(f"{folder}/top_bench.txt", "w").write("\n".join(bench["files"]) + "\n")
open(f"{folder}/options.txt", "w").write("\n".join(
    ["--timescale", bench.get("timescale") or "1ns/1ps"]
    + defines(design.get("defines")) + defines(bench.get("defines"))) + "\n")
open(f"{folder}/period.txt", "w").write(str(design["clocks"][0]["period_ns"]) + "\n")
'
python3 -c "$read_benches" list "$folder" || fail "the benches' runs can't be read"
mapfile -t top_runs < "$folder/top_runs.txt"
mapfile -t lane_runs < "$folder/lane_runs.txt"
mapfile -t top_bench < "$folder/top_bench.txt"
mapfile -t options < <(sed '/^$/d' "$folder/options.txt")
period=$(cat "$folder/period.txt")

# RTL of each side
# The RTL file lists come from each side's own designs, and the benches and models from the work tree.
side_source() {
  local side=$1 source=$folder/$1/source
  rm -rf "$source"
  mkdir -p "$source"
  if [ "$side" = reference ]; then
    git archive "$reference" rtl designs | tar -x -C "$source" || fail "git archive of $reference"
  else
    cp -a rtl designs "$source/"
  fi
  if [ "$side" = bad ]; then
    # bist_done one cycle late
    sed -i -e 's/^\( *\)logic \( *\)bist_done_raw;/&\n\1logic \2bist_done_late;/' \
      -e 's/^\( *\)bist_done <= bist_done_raw;/\1bist_done_late <= bist_done_raw;\n\1bist_done <= bist_done_late;/' \
      "$source/rtl/sfc_lane.sv"
    [ "$(grep -c 'bist_done_late' "$source/rtl/sfc_lane.sv")" -eq 3 ] ||
      fail "the bad copy's change does not apply to rtl/sfc_lane.sv"
  fi
}

cat > "$folder/cells.sv" <<'CELLS'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enabled;
  always_latch
    if (!CLK)
      enabled <= ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
CELLS

# one simulator for each side and bench, rebuilt only when its sources change
build() {
  local side=$1 bench=$2 obj=$folder/$1/obj_$2 files
  local source=$folder/$side/source
  if [ "$bench" = top ]; then
    mapfile -t files < <(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"], sep="\n")' \
      "$source/designs/sfc_top.json")
    files=("${files[@]/#/$source/}" "${top_bench[@]}" "$top_probe" "$lane_probe")
    top_module=sfc_tb
  else
    mapfile -t files < <(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"], sep="\n")' \
      "$source/designs/sfc_lane.json")
    files=("${files[@]/#/$source/}" tb/sfc_lane_tb.sv "$lane_probe")
    top_module=sfc_lane_tb
  fi
  local stamp
  stamp=$(cat "$folder/cells.sv" "${models[@]}" "${files[@]}" | sha256sum | cut -c1-16)
  stamp="$stamp $top_module ${options[*]}"
  if [ -x "$obj/sim" ] && [ "$(cat "$obj/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "$side $bench: simulator up to date"
    return 0
  fi
  rm -rf "$obj"
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
      --top-module "$top_module" "${options[@]}" -Mdir "$obj" -o sim \
      "$folder/cells.sv" "${models[@]}" "${files[@]}" > "$folder/$side/build_$bench.log" 2>&1; then
    grep -E "%Error" "$folder/$side/build_$bench.log" | head -20
    fail "the $bench bench of $side does not build, see $folder/$side/build_$bench.log"
  fi
  echo "$stamp" > "$obj/stamp"
  echo "$side $bench: built"
}

# one run, which must end with a clean BENCH PASS and a closed file from every probe
run() {
  local side=$1 bench=$2 plusargs=$3 name arguments status
  name=$bench.$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  local out=$folder/$side/runs/$name
  rm -rf "$out"
  mkdir -p "$out"
  read -ra arguments <<< "$plusargs"
  timeout "$limit" "$folder/$side/obj_$bench/sim" +verilator+seed+1 "${arguments[@]}" "+period_ns=$period" \
    "+cycle_top=$out/sfc_top.txt" "+cycle_lane=$out/sfc_lane" > "$out/run.log" 2>&1
  status=$?
  if [ $status -eq 124 ]; then
    echo "FAIL $side $name: no result within $limit s"
    return 1
  fi
  if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$out/run.log" || grep -qE "^BENCH FAIL|%Error|Assertion failed" "$out/run.log"; then
    echo "FAIL $side $name: exit $status without a clean BENCH PASS, see $out/run.log"
    return 1
  fi
  local dumps=("$out"/sfc_*)
  if [ "$bench" = top ] && [ ! -f "$out/sfc_top.txt" ]; then
    echo "FAIL $side $name: the top probe wrote nothing"
    return 1
  fi
  if [ "$(ls "$out" | grep -c '^sfc_lane\.')" -lt 1 ]; then
    echo "FAIL $side $name: no lane probe wrote a file"
    return 1
  fi
  for dump in "${dumps[@]}"; do
    if ! tail -n 1 "$dump" | grep -qE '^END [0-9]+$'; then
      echo "FAIL $side $name: $(basename "$dump") has no end line"
      return 1
    fi
  done
  return 0
}

sides=(reference "$([ "$mode" = bad ] && echo bad || echo working)")
start=$(date +%s)
for side in "${sides[@]}"; do
  side_source "$side"
  build "$side" top
  build "$side" lane
done
built=$(date +%s)

failed=0
compared=0
printf "%-72s %9s %6s  %s\n" run cycles files result
for bench in top lane; do
  if [ "$bench" = top ]; then list=("${top_runs[@]}"); else list=("${lane_runs[@]}"); fi
  for plusargs in "${list[@]}"; do
    name=$bench.$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
    ok=1
    for side in "${sides[@]}"; do
      run "$side" "$bench" "$plusargs" || ok=0
    done
    if [ $ok -eq 0 ]; then
      failed=1
      continue
    fi

    # same probe files on both sides, line for line
    left=$folder/${sides[0]}/runs/$name
    right=$folder/${sides[1]}/runs/$name
    if [ "$(cd "$left" && ls sfc_*)" != "$(cd "$right" && ls sfc_*)" ]; then
      echo "FAIL $name: the sides' probes wrote different files"
      failed=1
      continue
    fi
    result=same
    files=0
    for dump in "$left"/sfc_*; do
      file=$(basename "$dump")
      files=$((files + 1))
      difference=$(cmp "$dump" "$right/$file" 2>&1)
      if [ -n "$difference" ]; then
        line=$(echo "$difference" | sed -n 's/.* line \([0-9]*\).*/\1/p')
        result=different
        echo "FAIL $name: $file differs at line ${line:-?}"
        if [ -n "$line" ]; then
          echo "  ${sides[0]}: $(sed -n "${line}p" "$dump" | cut -c1-120)"
          echo "  ${sides[1]}: $(sed -n "${line}p" "$right/$file" | cut -c1-120)"
        else
          echo "  $difference"
        fi
      fi
    done
    cycles=$(tail -n 1 "$left/$(cd "$left" && ls sfc_* | head -n 1)" | cut -d' ' -f2)
    printf "%-72s %9s %6s  %s\n" "$name" "$cycles" "$files" "$result"
    [ "$result" = same ] || failed=1
    compared=$((compared + 1))
  done
done
finished=$(date +%s)
echo "build $((built - start)) s, runs $((finished - built)) s"

total=$((${#top_runs[@]} + ${#lane_runs[@]}))
if [ $failed -ne 0 ] || [ $compared -ne $total ]; then
  fail "${sides[1]} RTL against $reference, $compared of $total runs compared, not every run the same"
fi
echo "PASS cycle compare: ${sides[1]} RTL is cycle-exact to $reference at every output of sfc_top and sfc_lane over $total runs"
