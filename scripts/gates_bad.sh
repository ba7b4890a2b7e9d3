#!/usr/bin/env bash
# Runs every bad input under tests/cases/gates and requires each to fail with the message named in
# its first line (# fails: TEXT). The cases run GATES_BAD_JOBS at a time (3 unless set), each in a folder
# of its own, and their results are printed in the cases' order.
set -uo pipefail

gates=${GATES_DIR:-build/gates}
top=${GATES_TOP:-build/sfc_top/6_final.v}
lane=${GATES_LANE:-build/sfc_lane/6_final.v}
description=${GATES_DOC:-doc/test}/scan_chains.json
registers=${GATES_DOC:-doc/test}/tap_registers.json
bad=$gates/bad
jobs=${GATES_BAD_JOBS:-3}
mkdir -p "$bad"

report() {
  local case=$1 log=$2 expected=$3 status=$4
  local line
  line=$(grep -F -m1 -- "$expected" "$log")
  if [ "$status" -eq 0 ]; then
    echo "MISS $case: passed"
  elif [ -z "$line" ]; then
    echo "MISS $case: failed, but without '$expected' (see $log)"
  else
    echo "ok   $case: $line"
  fi
}

run_case() {
  local case_file=$1 case expected folder bench plusargs
  case=$(basename "${case_file%.*}")
  expected=$(sed -n '1s/^# fails: //p' "$case_file")
  if [ -z "$expected" ]; then
    echo "MISS $case: no '# fails:' line"
    return
  fi
  folder=$bad/$case
  mkdir -p "$folder"
  case $case_file in
    *.edit)
      python3 scripts/netlist_edit.py --description "$description" --edit "$case_file" \
        --top "$top" "$folder/sfc_top.v" --lane "$lane" "$folder/sfc_lane.v" > "$folder/edit.log" 2>&1 || {
        echo "MISS $case: the edit could not be applied"; cat "$folder/edit.log"; return; }
      python3 scripts/scan_description.py --top "$folder/sfc_top.v" --lane "$folder/sfc_lane.v" \
        --chains-out "$folder/scan_chains.json" --tap-out "$folder/tap_registers.json" > "$folder/run.log" 2>&1
      report "$case" "$folder/run.log" "$expected" $?
      ;;
    *.expect)
      cp "$gates/expect/scan_expect.txt" "$folder/scan_expect.txt"
      while read -r chain delta flip; do
        awk -v chain="$chain" -v delta="$delta" -v flip="$flip" \
          '$1 == chain { $2 += delta; $3 = ($3 + flip) % 2 } { print }' "$folder/scan_expect.txt" > "$folder/edited.txt"
        mv "$folder/edited.txt" "$folder/scan_expect.txt"
      done < <(grep -v '^#' "$case_file")
      GATES_DIR=$gates GATES_TOP=$top GATES_LANE=$lane bash scripts/gates_sim.sh scan_shift "bad_$case" \
        "+expect=$folder/scan_expect.txt" > "$folder/run.log" 2>&1
      report "$case" "$gates/scan_shift/bad_$case.log" "$expected" $?
      ;;
    *.description)
      bench=$(echo "$case" | sed -E 's/^(scan_shift|bist|four_state)_.*/\1/')
      python3 scripts/description_edit.py --edit "$case_file" --chains "$description" "$folder/scan_chains.json" \
        --tap "$registers" "$folder/tap_registers.json" > "$folder/edit.log" 2>&1 &&
      python3 scripts/scan_description.py --bench-only --chains-out "$folder/scan_chains.json" \
        --tap-out "$folder/tap_registers.json" --bench-dir "$folder/expect" >> "$folder/edit.log" 2>&1 || {
        echo "MISS $case: the edit could not be applied"; cat "$folder/edit.log"; return; }
      plusargs=()
      [ "$bench" = scan_shift ] && plusargs=("+expect=$folder/expect/scan_expect.txt")
      GATES_DIR=$gates GATES_TOP=$top GATES_LANE=$lane GATES_EXPECT=$folder/expect bash scripts/gates_sim.sh "$bench" \
        "bad_$case" "${plusargs[@]}" > "$folder/run.log" 2>&1
      report "$case" "$gates/$bench/bad_$case.log" "$expected" $?
      ;;
    *.rtl)
      mkdir -p "$folder/rtl"
      cp rtl/*.sv "$folder/rtl/"
      python3 - "$case_file" "$folder/rtl" > "$folder/edit.log" 2>&1 <<'EDIT' || {
import sys
case_file, folder = sys.argv[1:]
for line in open(case_file):
    if line.startswith("#") or not line.strip():
        continue
    name, old, new = line.rstrip("\n").split("|")
    path = f"{folder}/{name}"
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit(f"'{old}' is not in {name} exactly once")
    open(path, "w").write(text.replace(old, new))
EDIT
        echo "MISS $case: the edit could not be applied"; cat "$folder/edit.log"; return; }
      python3 scripts/scan_description.py --top "$top" --lane "$lane" --rtl "$folder/rtl" \
        --chains-out "$folder/scan_chains.json" --tap-out "$folder/tap_registers.json" > "$folder/run.log" 2>&1
      report "$case" "$folder/run.log" "$expected" $?
      ;;
    *.args)
      bench=$(echo "$case" | sed -E 's/^(scan_shift|bist|four_state)_.*/\1/')
      read -r -a plusargs < <(grep -v '^#' "$case_file")
      GATES_DIR=$gates GATES_TOP=$top GATES_LANE=$lane bash scripts/gates_sim.sh "$bench" "bad_$case" \
        "${plusargs[@]}" > "$folder/run.log" 2>&1
      report "$case" "$gates/$bench/bad_$case.log" "$expected" $?
      ;;
  esac
}

cases=(tests/cases/gates/*)
[ -e "${cases[0]}" ] || { echo "FAIL no bad inputs under tests/cases/gates"; exit 1; }
for case_file in "${cases[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  result=$bad/$(basename "${case_file%.*}").result
  rm -f "$result"
  run_case "$case_file" > "$result" 2>&1 &
done
wait

missed=0
for case_file in "${cases[@]}"; do
  result=$bad/$(basename "${case_file%.*}").result
  if [ ! -s "$result" ]; then
    echo "MISS $(basename "${case_file%.*}"): no result"
    missed=$((missed + 1))
    continue
  fi
  cat "$result"
  grep -q '^ok   ' "$result" && ! grep -q '^MISS ' "$result" || missed=$((missed + 1))
done

if [ $missed -ne 0 ]; then
  echo "FAIL $missed bad inputs were not caught"
  exit 1
fi
echo "PASS every bad input failed"
