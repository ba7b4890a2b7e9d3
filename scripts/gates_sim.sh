#!/usr/bin/env bash
# Runs one gate-level bench on the final netlists of both levels with Icarus.
# usage: scripts/gates_sim.sh BENCH RUN [plusarg ...], with BENCH scan_shift, bist or four_state
set -uo pipefail

bench=$1
run=$2
shift 2
gates=${GATES_DIR:-build/gates}
top=${GATES_TOP:-build/sfc_top/6_final.v}
lane=${GATES_LANE:-build/sfc_lane/6_final.v}
expect=${GATES_EXPECT:-$gates/expect}
limit=${GATES_TIMEOUT:-5400}
export TMPDIR=/tmp

for file in "$top" "$lane" "tb/gates/${bench}_tb.sv" "$expect/tap_registers.svh" "$expect/scan_cells.svh"; do
  if [ ! -f "$file" ]; then
    echo "FAIL $bench $run: no $file"
    exit 1
  fi
done

folder=$gates/$bench
mkdir -p "$folder"
log=$folder/$run.log
# Benches run side by side, so the models are written under a name of their own and renamed.
python3 scripts/gates_models.py --out "$gates/cells.v.$$" > /dev/null && mv -f "$gates/cells.v.$$" "$gates/cells.v" ||
  { echo "FAIL $bench $run: no cell models"; exit 1; }

# Icarus warns about every cell that has no timescale of its own and about the specify blocks it
# ignores, so only errors are kept.
start=$(date +%s)
if ! iverilog -g2012 -o "$folder/$run.vvp" -s "${bench}_tb" -I "$expect" -I tb/gates "tb/gates/${bench}_tb.sv" \
    "$top" "$lane" "$gates/cells.v" tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv \
    > "$folder/$run.compile.log" 2>&1; then
  grep -i error "$folder/$run.compile.log" | head -20
  echo "FAIL $bench $run: the bench does not compile"
  exit 1
fi
compiled=$(date +%s)

timeout "$limit" vvp -n "$folder/$run.vvp" "$@" > "$log" 2>&1
status=$?
finished=$(date +%s)
timing="compile $((compiled - start)) s, run $((finished - compiled)) s"

grep -E "^(FAIL|PASS)" "$log" | head -20
if [ $status -eq 124 ]; then
  echo "FAIL $bench $run: no result within $limit s ($timing)"
  exit 1
fi
if [ $status -ne 0 ] || grep -q "^FAIL" "$log" || ! grep -q "^PASS $bench" "$log"; then
  echo "FAIL $bench $run: exit $status, see $log ($timing)"
  exit 1
fi
echo "PASS $bench $run ($timing): $log"
