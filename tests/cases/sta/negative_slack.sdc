# fails: flat_timing, setup slack (400 ps of setup uncertainty on a 1 ns clock)
source constraints/sfc_lane_func.sdc
set_clock_uncertainty -setup 400 [get_clocks clk]
