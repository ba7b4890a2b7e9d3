name,figure,value
sfc_lane,bench_tile_cycles,5364
sfc_lane,cell_area_um2,3754.44
sfc_lane,core_area_um2,12213.4
sfc_lane,die_area_um2,12469.7
sfc_lane,excepted_endpoints,76
sfc_lane,exceptions,5
sfc_lane,hold_slack_ns,0.016383
sfc_lane,period_ns,1
sfc_lane,power_mw,14.9695
sfc_lane,setup_slack_ns,0.013315
sfc_lane,synth_cells,23650
sfc_lane,timed_endpoints,24737
sfc_lane,wire_length_um,137106
sfc_top,bench_tile_cycles,5364
sfc_top,cell_area_um2,6520.28
sfc_top,core_area_um2,70551.7
sfc_top,die_area_um2,70551.7
sfc_top,excepted_endpoints,282
sfc_top,exceptions,15
sfc_top,hold_slack_ns,0.014021
sfc_top,max_delays_ns,6
sfc_top,period_ns,1
sfc_top,power_mw,81.2561
sfc_top,setup_slack_ns,-0.230854
sfc_top,synth_cells,34341
sfc_top,timed_endpoints,49378
sfc_top,wire_length_um,302770
