include = "signoff/sfc_lane.limits.toml"
design = "designs/sfc_lane.json"

[files]
synth = "build/synth/sfc_lane.v"
odb = "build/sfc_lane/6_final.odb"
gds = "build/sfc_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sfc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfc_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# the top's counter memories, in the bench around the lanes
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# scan enable and chain ports are declared in the RTL and stitched on the database
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# lane port budgets
# Every lane port is registered inside the lane and meets a register slice or
# a BIST flop at the top, so 60% of the period is given to the top's side.
# The scan inputs come from the top's lockup latches, which change only after the falling edge in shift.
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [2.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# lane-level bench at the lane's own ports
[[extra_bench]]
top = "sfc_lane_tb"
files = ["tb/sfc_lane_tb.sv"]
plusargs = [
  "+test=random +seed=1",
  "+test=random +seed=2",
  "+test=random +seed=3",
  "+test=stalls +seed=4",
  "+test=edges +seed=5",
  "+test=reset +seed=6",
  "+test=reset +seed=7",
  "+test=bist +seed=8",
  "+test=bist_stuck +seed=9 +stuck_macro=u_ram0 +stuck_bit=0",
  "+test=bist_stuck +seed=10 +stuck_macro=u_ram1 +stuck_bit=63",
  "+test=bist_stuck +seed=11 +stuck_macro=u_ram2 +stuck_bit=17",
  "+test=bist_stuck +seed=12 +stuck_macro=u_ram3 +stuck_bit=40",
]

# committed hand-off views against the ones just built (make views copies them)
[[rebuilt]]
committed = "views/sfc_lane.lef"
built = "build/handoff/sfc_lane/sfc_lane.lef"

[[rebuilt]]
committed = "views/sfc_lane_*.lib"
built = "build/handoff/sfc_lane/sfc_lane_*.lib"

# lockup latches on scan stitches, transparent while their clock is low, each on its launch flop's
# clock net, where the stitch's capture clock may arrive later than the launch clock
[[allow]]
what = "latch"
names = ["stitch_lockup_*"]
reason = "lockup latches on scan stitches into later clock leaves, so that those stitches meet hold by half a cycle and not by buffers"
