# fails: pins clear of straps
set lane [$block findInst u_lane1]
$lane setPlacementStatus PLACED
$lane setLocation [expr {[lindex [$lane getLocation] 0] - [dbu 2.7]}] [lindex [$lane getLocation] 1]
