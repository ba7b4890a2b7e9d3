# Sailing-SFC top level: the specification's limits

kind = "block"
kit = "asap7"

# planned size of the top's own logic: the specification's estimate of 15,000 cells, corrected to the
# 45,600 cells that the top's first synthesis measured at the planned sort block size of 8
cells = 46000

[limits]
# 3% per rail at 1.25 times peak power is 2.4% at the workload's power, shared 1.9% top and 0.5% lane
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks, mission mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["tck"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.01, 0.03]

# clocks, scan shift: the tester drives both in phase at 200 MHz
[[timing.clock]]
name = ["clk", "tck"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.01, 0.15]

# read and write streams
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

# test access port
[[timing.port]]
name = ["jtag_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan ports
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput: one 2,048-entry tile takes about 5,600 cycles at the planned sort block size of 8
[[goal]]
figure = "bench_tile_cycles"
max = 5700

# outline: four lanes at 54% utilization, two 12 um channels' worth of band and the top's own band of
# logic and macros around the 40 x 40 um keep-out, as a rectangle of about 1.6:1
[[goal]]
figure = "die_area_um2"
max = 71500
