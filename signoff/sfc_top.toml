include = ["signoff/sfc_top.limits.toml", "signoff/sfc_top_power.toml"]
design = "designs/sfc_top.json"
patience = 4

[files]
synth = "build/synth/sfc_top.v"
odb = "build/sfc_top/6_final.odb"
gds = "build/sfc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sfc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfc_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# the hardened lane; its views come from the lane's own flow
[[macro]]
name = "sfc_lane"
lef = "build/lane_views/sfc_lane.lef"
gds = "build/sfc_lane/6_final.gds"
lib = { slow = "build/lane_views/sfc_lane_ss.lib", typical = "build/lane_views/sfc_lane_tt.lib", fast = "build/lane_views/sfc_lane_ff.lib" }

# Stitching rewires each lane's scan inputs to a lockup latch. With scan_en low they reach only
# unselected SI pins inside the lane, which the lane's own RTL comparison covers, so they are held.
[[inserted]]
hold = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# a stuck bit in one run store memory must fail the BIST run through the TAP
[[fault]]
patch = "tests/faults/stuck_bit.patch"
fails = "bench"

# port budgets in the mode where the specification gives none
# In shift the stream and TAP inputs keep the budgets of mission mode and of
# the scan ports; in func scan_in is held by the tester and reaches only the
# unselected scan inputs of the flops.
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["jtag_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 2.5]

# scan lockup latches, transparent while their clock is low, one before each lane segment and one
# after the TCK flops of a segment, and one on each stitch into a later clock leaf, on its launch
# flop's clock net
[[allow]]
what = "latch"
names = ["scan_lockup_*", "stitch_lockup_*", "stitch_latch_*"]
reason = "lockup latches between the top's scan segments and the lanes, between TCK and clk flops, and on scan stitches into later clock leaves (stitch_latch_* from the routed layout's stitch check, the others from the tree stage), so that those stitches meet hold by half a cycle and not by buffers"

[[allow]]
what = "constant_output"
names = ["m_axis_tuser[3]"]
reason = "beat kinds 1 to 6 need three bits, and bit 3 of the write stream's tuser is zero on every beat (interface specification, write stream)"

# clock-domain crossings between clk and TCK
[[crossing]]
scheme = "synchroniser"
from = ["bist_done", "bist_run_lost", "tap_req"]
reason = "BIST handshake: the run request into clk, and done and run-lost into TCK, each pass a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta", "u_tap.u_sync.meta"]
reason = "the core reset is synchronized on assertion and release into clk, and its state reaches TCK through the status synchronizer"

[[crossing]]
scheme = "static"
from = ["u_bist_ctrl.part", "u_bist_ctrl.top_fail", "u_lane*.bist_fail"]
to = ["u_tap.fail_copy"]
reason = "the fail flags change only while a run is in progress and are copied into TCK after done has passed its synchronizer"

[[crossing]]
scheme = "static"
from = ["lane_bist_sel"]
to = ["u_bist_ctrl.part", "u_lane*.bist_sel"]
reason = "BIST_CTRL's select is written in TCK before the run request, which reaches clk through a synchronizer, and holds during the run"

[[crossing]]
scheme = "static"
from = ["tap_select"]
to = ["u_bist_ctrl.part", "u_cnt0.bist_ce", "u_cnt1.bist_ce", "u_stg0.bist_ce", "u_stg1.bist_ce"]
reason = "the macro select is written in TCK before the run request, which reaches clk through a synchronizer, and holds during the run"

# committed hand-off views against the ones just built (make views copies them)
[[rebuilt]]
committed = "views/sfc_top.lef"
built = "build/handoff/sfc_top/sfc_top.lef"

[[rebuilt]]
committed = "views/sfc_top_*.lib"
built = "build/handoff/sfc_top/sfc_top_*.lib"
