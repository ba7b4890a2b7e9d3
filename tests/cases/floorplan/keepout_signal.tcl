# fails: keep-out wiring
set net [[lindex [[$block findInst u_lane2] getITerms] 0] getNet]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M4] ROUTED
set y [dbu [expr {0.5 * $die_y1}]]
$encoder addPoint [dbu 140] $y
$encoder addPoint [dbu 200] $y
$encoder end
