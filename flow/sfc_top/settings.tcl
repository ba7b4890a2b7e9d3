# outline
# The die is two lanes wide and two lanes high plus the channel between them and the band for the top
# logic, so it follows the lane's abstract.
set lane_gap 12.0
set macro_grid 0.432
set band_height 56.0

# lanes by row, west to east
set lane_sites {
  u_lane0 {north west}
  u_lane1 {north east}
  u_lane2 {south west}
  u_lane3 {south east}
}

# keep-out for the chip's thermal sensor and process monitor
set keepout_size 40.0
set keepout_center {0.55 0.50}
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# top macros, west to east
# Each pair faces the logic between them: recompress between the counters, outbuf between the staging
# macros. cnt1 and stg0 stand back to back.
set macro_row {
  u_cnt0 MY 20.0
  u_cnt1 R0 0.0
  u_stg0 MY 20.0
  u_stg1 R0 6.0
}
set macro_halo 2.0

# ports
set port_sides {
  west {s_axis_*}
  east {m_axis_*}
  south {scan_* jtag_* rst_n clk}
}

# routing
set min_routing_layer M2
set max_routing_layer M7

# placement
set place_density 0.60
