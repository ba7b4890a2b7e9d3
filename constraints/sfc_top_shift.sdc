# core and test clocks, driven in phase by the tester
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name tck -period 5000 [get_ports jtag_tck]
set_clock_uncertainty -setup 150 [get_clocks {clk tck}]
set_clock_uncertainty -hold 10 [get_clocks {clk tck}]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# staging and counter macros, typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl

# port reference
# Port delays count from the top register nearest the mean clock arrival of the top's own registers.
# Flat timing, where the lanes' registers would move that mean, names the same registers in
# port_reference_pins, as the top's own timing on the lanes' views chose them.
if {[info exists ::port_reference_pins]} {
  set core [list -clock clk -reference_pin [get_pins [dict get $::port_reference_pins clk]]]
  set test [list -clock tck -reference_pin [get_pins [dict get $::port_reference_pins tck]]]
} else {
  set core [at_mean_arrival clk]
  set test [at_mean_arrival tck]
}

# scan chains
# scan_en is not held by case analysis, so that its own path to every scan flop, clock gate and
# scan_out gate is timed with the same budget as the chains.
set_input_delay {*}$core -max 2500 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# read stream
set read_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core -max 400 $read_inputs
set_input_delay {*}$core -min 0 $read_inputs
set_output_delay {*}$core -max 450 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]
# The tester does not strobe the read stream's ready during shift.
set_false_path -to [get_ports s_axis_tready]

# write stream
set write_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core -max 450 $write_outputs
set_output_delay {*}$core -min 0 $write_outputs
set_input_delay {*}$core -max 400 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
# The tester does not strobe the write stream during shift.
set_false_path -to $write_outputs

# core reset
# rst_n stays asynchronous in shift and still enters only the reset synchronizer's first flop.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# test access port
# The tester drives TMS and TDI with the scan inputs.
set jtag_inputs [get_ports {jtag_tms jtag_tdi}]
set jtag_outputs [get_ports {jtag_tdo jtag_tdo_en}]
set_input_delay {*}$test -max 2500 $jtag_inputs
set_input_delay {*}$test -min 0 $jtag_inputs
set_output_delay {*}$test -max 2500 $jtag_outputs
set_output_delay {*}$test -min 0 $jtag_outputs
# The tester does not strobe TDO or its enable during shift.
set_false_path -to $jtag_outputs
