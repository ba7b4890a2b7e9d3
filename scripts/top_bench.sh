# Sourced by the scripts that run every run of the top bench with a probe bound in.

# macro models, and the sources, options and runs of the bench from the design file
read_top_bench() {
  local design=$1 folder=$2 check=$3 part
  models=(tb/models/*.sv)
  if [ ! -f "${models[0]}" ]; then
    echo "FAIL $check: no macro models in tb/models"
    exit 1
  fi
  local read_design='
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
      echo "FAIL $check: $design gives no bench $part"
      exit 1
    fi
  done
  mapfile -t sources < "$folder/sources.txt"
  mapfile -t options < "$folder/options.txt"
  mapfile -t runs < "$folder/runs.txt"
  period=$(cat "$folder/period.txt")
}

# The clock gate is the only kit cell in the RTL. Its model is written here with the cell's function
# (a latch open while CLK is low, on ENA or SE), since the kit's own model needs four-state primitives.
write_cell_models() {
  cat > "$1/cells.sv" <<'CELLS'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enabled;
  always_latch
    if (!CLK)
      enabled <= ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
CELLS
}

# simulator of the bench with one probe bound in
build_top_bench() {
  local folder=$1 threads=$2 probe=$3 check=$4
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
      "${options[@]}" -Mdir "$folder/obj" -o sim \
      "$folder/cells.sv" "${models[@]}" "${sources[@]}" "$probe" > "$folder/build.log" 2>&1; then
    grep -E "%Error" "$folder/build.log" | head -20
    echo "FAIL $check: the bench does not build, see $folder/build.log"
    exit 1
  fi
}

# one run, which must end with a clean BENCH PASS, leaving its name and log in name and log
run_top_bench() {
  local folder=$1 plusargs=$2 limit=$3 arguments status
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  log=$folder/runs/$name.log
  read -ra arguments <<< "$plusargs"
  # random initial values come from one fixed seed unless the run's own plusargs give another
  timeout "$limit" "$folder/obj/sim" +verilator+seed+1 "${arguments[@]}" "+period_ns=$period" > "$log" 2>&1
  status=$?
  if [ $status -eq 124 ]; then
    echo "FAIL run $name: no result within $limit s, see $log"
    return 1
  fi
  if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$log" || grep -qE "^BENCH FAIL|%Error|Assertion failed" "$log"; then
    echo "FAIL run $name: exit $status without a clean BENCH PASS, see $log"
    return 1
  fi
}
