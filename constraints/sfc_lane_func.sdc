# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# mission mode: scan shift is off, so the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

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

# lane links, reset and BIST handshake
# Every lane port has a register inside the lane, and the top has a register slice (or a BIST controller
# flop) on every lane bus. The outside path is a clock-to-output, the channel wire and at most the
# slice's ready logic, so it gets 60% of the cycle and the port register inside keeps 40%.
set link_inputs [get_ports {rst_n in_valid in_data[*] in_last out_ready bist_req bist_sel[*]}]
set link_outputs [get_ports {in_ready out_valid out_data[*] out_last bist_done bist_fail[*]}]
set_input_delay {*}$outside -max 600 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 600 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# scan ports
# The tester holds scan_in steady in mission mode, and every scan flop selects D while scan_en is low,
# so the SI check that the cell keeps in this mode times nothing real. The delay only keeps the port
# constrained.
set_input_delay {*}$outside 0 [get_ports {scan_in[*]}]
set_false_path -from [get_ports {scan_in[*]}]
# scan_out meets the top's gate with scan_en, which holds it low in this mode, so it takes the link
# budget only to stay constrained.
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
