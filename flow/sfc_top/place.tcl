source [file dirname [info script]]/settings.tcl

# signal routing on M1 to M7, with M8 and M9 left to the bump straps
set max_route_layer $max_routing_layer
set_routing_layers -signal $min_routing_layer-$max_route_layer -clock M4-$max_route_layer

set placement_density $place_density

set hold_margin 12
