# signal routing on M1 to M6 only, so that the top owns M7 over the lane
set max_route_layer M6
set_routing_layers -signal M2-$max_route_layer -clock M4-$max_route_layer

# Cells fill the sorter's region and the band above the macros, so the target stays near the
# utilization and wires stay short.
set placement_density 0.62

# Hold at the lane's run store inputs read up to 9 ps worse in the top's flat timing than in the lane
# alone, so the lane repairs hold with a wider margin than the top.
set hold_margin 20
