# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# test clock
create_clock -name tck -period 20000 [get_ports jtag_tck]
set_clock_uncertainty -setup 30 [get_clocks tck]
set_clock_uncertainty -hold 10 [get_clocks tck]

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

# read stream
set read_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core -max 400 $read_inputs
set_input_delay {*}$core -min 0 $read_inputs
set_output_delay {*}$core -max 450 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# write stream
set write_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core -max 450 $write_outputs
set_output_delay {*}$core -min 0 $write_outputs
set_input_delay {*}$core -max 400 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# core reset
# rst_n is asynchronous to clk and enters only the reset synchronizer's first flop. Its delay is bounded
# to one clk period, and its hold check is dropped because the synchronizer takes any arrival.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# test access port
# TDO is launched on the rising edge and timed against the next rising edge, where the next TAP on the
# chip's chain samples it.
set jtag_inputs [get_ports {jtag_tms jtag_tdi}]
set jtag_outputs [get_ports {jtag_tdo jtag_tdo_en}]
set_input_delay {*}$test -max 10000 $jtag_inputs
set_input_delay {*}$test -min 0 $jtag_inputs
set_output_delay {*}$test -max 10000 $jtag_outputs
set_output_delay {*}$test -min 0 $jtag_outputs

# clock domain crossings
# Every path between clk and tck passes a two-flop synchronizer or is held stable by the synchronized
# BIST handshake. Each is bounded to one clk period without clock latency, so that the bits of a crossing
# word arrive within one sample of the synchronizer, and hold is not checked between asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# scan ports
# The tester holds scan_in steady in mission mode, and every scan flop selects D while scan_en is low,
# so the SI check that the cell keeps in this mode times nothing real. The RTL comparison proves with
# scan_en low that scan_in reaches no register. The delay only keeps the port constrained. Each segment
# starts with its TCK flops, so scan_in also crosses into tck, and that crossing keeps a bound of the
# shift budget. scan_out is gated low by scan_en and keeps the shift budget only to stay constrained.
set_input_delay {*}$core -max 2500 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_false_path -from [get_ports {scan_in[*]}] -to [get_clocks clk]
set_max_delay 5000 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks tck]
set_false_path -hold -from [get_ports {scan_in[*]}] -to [get_clocks tck]
set_output_delay {*}$core -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
