# signal routing on M1 to M6 only, so that the top owns M7 over the lane
set max_route_layer M6
set_routing_layers -signal M2-$max_route_layer -clock M4-$max_route_layer

# The target density stays a few points above the share of the free core that the cells take at
# placement (about 45%), so that the sorter spreads over its whole region rather than packing
# against the pins on the north edge.
set placement_density 0.55

# Hold at the lane's run store inputs read up to 9 ps worse in the top's flat timing than in the lane
# alone, so the lane repairs hold with a wider margin than the top.
set hold_margin 20
