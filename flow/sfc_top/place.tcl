source [file dirname [info script]]/settings.tcl

# signal routing on M1 to M7, with M8 and M9 left to the bump straps
set max_route_layer $max_routing_layer
set_routing_layers -signal $min_routing_layer-$max_route_layer -clock M4-$max_route_layer

set placement_density $place_density

set hold_margin 12

# The lane links that pass the keep-out in the 8.2 um gaps above and below it overflowed global
# routing by 51 tracks at the gaps' west ends (x 173 um) with a quarter of the tracks held back, so
# the top holds back 15%.
set route_adjustment 0.15
