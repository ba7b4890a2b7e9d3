# fails: clock_tree, clk reaches no register (the clock port is held low)
source constraints/sfc_lane_func.sdc
set_case_analysis 0 [get_ports clk]
