# core clock, driven by the tester
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 150 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# run store macros, typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan segments
# scan_in comes from a lockup latch at the top, which opens at the falling edge, and scan_out passes the
# top's scan_en gate to a port with a 2.5 ns budget. Both fit in 60% of the period outside. The latch
# output cannot change before the falling edge at 2.5 ns, so the earliest arrival is 2.0 ns, which
# leaves 0.5 ns for the difference between the top's latch clock and the lane's mean arrival.
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 2000 [get_ports {scan_in[*]}]
# scan_en is timed, not held: it comes from the top's port through buffers alone, 60% of the period
# outside as for the links.
set_input_delay {*}$outside -max 3000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# lane links, reset and BIST handshake
# The top's registers keep shifting, so the inputs still change once a cycle, 60% of it outside as in
# mission mode.
set link_inputs [get_ports {rst_n in_valid in_data[*] in_last out_ready bist_req bist_sel[*]}]
set link_outputs [get_ports {in_ready out_valid out_data[*] out_last bist_done bist_fail[*]}]
set_input_delay {*}$outside -max 3000 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 3000 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# The top's slice registers take their scan input while scan_en is high and ignore the input link's ready.
set_false_path -to [get_ports in_ready]
# Likewise the output link's slice registers ignore valid, data and last in shift.
set_false_path -to [get_ports {out_valid out_data[*] out_last}]
# The BIST controller's flops shift too, so bist_done and bist_fail are not captured.
set_false_path -to [get_ports {bist_done bist_fail[*]}]
