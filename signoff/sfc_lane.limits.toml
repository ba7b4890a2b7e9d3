# Sailing-SFC sort lane partition: the specification's limits

kind = "block"
kit = "asap7"

# planned size is about 24,000 cells; ceiling at twice that
cells = 48000

[limits]
# 3% per rail at 1.25 times peak power is 2.4% at the workload's power, shared 1.9% top and 0.5% lane
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.01, 0.15]

# outline: the lane's placed cells and its four run store macros at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 12700
