#!/usr/bin/env bash
# Staging fifo and kind store rows 90 and 163 over every run of the top bench, from a probe bound
# into sfc_outbuf. Row 163 is also modelled with its gate held open in mission mode (open), and row
# 90 with its gate opened by every staging write but its own (others).
set -uo pipefail

folder=${KIND_STORE_DIR:-build/kind_store}
limit=${KIND_STORE_TIMEOUT:-300}
threads=${KIND_STORE_THREADS:-2}
design=designs/sfc_top.json
probe=tb/probes/sfc_kind_store_probe.sv
export TMPDIR=/tmp

for file in "$design" "$probe" scripts/top_bench.sh; do
  if [ ! -f "$file" ]; then
    echo "FAIL kind store: no $file"
    exit 1
  fi
done
mkdir -p "$folder/runs"

# sources, options and runs of the bench, and the clock gate's model
source scripts/top_bench.sh
read_top_bench "$design" "$folder" "kind store"
write_cell_models "$folder"

# build
start=$(date +%s)
build_top_bench "$folder" "$threads" "$probe" "kind store"
built=$(date +%s)

# runs
number='([0-9]+)'
store_pattern="^KIND_STORE writes=$number reads=$number bypasses=$number highest=([0-9]+|none) wraps=$number resets=$number scan=$number kinds=([0-9:,]+|none) mismatches=$number$"
row_pattern="^KIND_ROW row=$number writes=$number reads=$number shown=$number longest=$number after_others=$number open_changed=$number open_shown=$number others_changed=$number others_shown=$number unknown=$number flushed=$number$"
failed=0
total_runs=0
rows_table=()
reads_table=()
printf "%-64s %7s %7s %7s %7s %5s %6s  %s\n" run writes reads bypass highest wraps resets "kinds written"
for plusargs in "${runs[@]}"; do
  total_runs=$((total_runs + 1))
  if ! run_top_bench "$folder" "$plusargs" "$limit"; then
    failed=1
    continue
  fi
  line=$(grep "^KIND_STORE " "$log")
  if [ "$(echo "$line" | grep -c .)" -ne 1 ] || ! [[ $line =~ $store_pattern ]]; then
    echo "FAIL run $name: no single readable KIND_STORE line, see $log"
    failed=1
    continue
  fi
  figures=("${BASH_REMATCH[@]:1}")
  if [ "${figures[8]}" -ne 0 ] || grep -q "^KIND_STORE_MISMATCH" "$log"; then
    echo "FAIL run $name: ${figures[8]} places where the probe's model of the rows and the RTL part, see $log"
    failed=1
    continue
  fi
  if [ "${figures[6]}" -ne 0 ]; then
    echo "note: run $name holds scan_en high for ${figures[6]} cycles"
  fi
  printf "%-64s %7s %7s %7s %7s %5s %6s  %s\n" "$name" "${figures[@]:0:6}" "${figures[7]}"

  if [ "$(grep -c "^KIND_ROW " "$log")" -ne 2 ]; then
    echo "FAIL run $name: not two KIND_ROW lines, see $log"
    failed=1
    continue
  fi
  while read -r line; do
    if ! [[ $line =~ $row_pattern ]]; then
      echo "FAIL run $name: unreadable line '$line'"
      failed=1
      continue 2
    fi
    figures=("${BASH_REMATCH[@]:1}")
    if [ "${figures[10]}" -ne 0 ]; then
      echo "FAIL run $name: row ${figures[0]} read ${figures[10]} times before a mutant's copy of it was known"
      failed=1
      continue 2
    fi
    rows_table+=("$(printf "%-64s %4s %6s %6s %6s %7s %6s %7s %9s %9s" "$name" "${figures[0]}" "${figures[1]}" \
      "${figures[2]}" "${figures[3]}" "${figures[4]}" "${figures[5]}" "${figures[11]}" \
      "${figures[6]}/${figures[7]}" "${figures[8]}/${figures[9]}")")
  done < <(grep "^KIND_ROW " "$log")
  while read -r line; do
    reads_table+=("$name ${line#KIND_STORE_READ }")
  done < <(grep "^KIND_STORE_READ " "$log")
done
finished=$(date +%s)

# tracked rows, with the reads a mutant's row would change and how many of those reach m_axis
echo
printf "%-64s %4s %6s %6s %6s %7s %6s %7s %9s %9s\n" run row writes reads shown longest after flushed open others
for entry in "${rows_table[@]}"; do
  echo "$entry"
done
if [ ${#reads_table[@]} -ne 0 ]; then
  echo
  echo "reads of the tracked rows"
  printf "%s\n" "${reads_table[@]}"
fi
echo "build $((built - start)) s, runs $((finished - built)) s"

if [ $failed -ne 0 ]; then
  echo "FAIL kind store: not every run gave its figures"
  exit 1
fi
echo "kind store: $total_runs runs traced"
