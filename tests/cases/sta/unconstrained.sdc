# fails: flat_timing, unconstrained endpoints (the lane's constraints with out_valid left out of the outputs)
set constraints [open constraints/sfc_lane_func.sdc]
eval [string map {"out_valid " ""} [read $constraints]]
close $constraints
