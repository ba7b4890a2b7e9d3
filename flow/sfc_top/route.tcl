# The lane links that pass the keep-out in the 8.2 um gaps above and below it overflowed global
# routing by 51 tracks at the gaps' west ends (x 173 um) with a quarter of the tracks held back, so
# the top holds back 15%.
set route_adjustment 0.15

# long nets
# Routed, the far load of a spread net sees about 21 ps of wire delay per 1000 load-um (loads times
# the half perimeter of their box), and up to 36 ps for one net in ten. Nets over 1500 load-um can
# lose more than a buffer stage costs, so they are cut into groups of at most 16 loads before global
# routing, as in the lane.
set long_net_limit 1500
set long_net_group 16
set long_net_buffer BUFx4f_ASAP7_75t_L
# Nets whose driver has less than 100 ps of setup slack keep their loads on the driver.
set long_net_slack 100.0

# The tree stage's hold repair put a buffer on m_axis_tready's net, ahead of its input buffer: 26 ps
# on the path into the output skid's entry 0, which is left with about 10 ps of setup at that stage.
set protected_inputs {m_axis_tready}
