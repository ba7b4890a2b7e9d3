# long nets
# The lane's first routed build with clock gates and stitches by arrival gave one repair buffer 92
# loads, and its far inputs reached 392 ps of slew at SS against 320. Nets over 1500 load-um are cut
# into groups of at most 16 loads before global routing, as at the top.
set long_net_limit 1500
set long_net_group 16
set long_net_buffer BUFx4f_ASAP7_75t_L
