// TAP access shared by the gate-level benches
// TMS and TDI change while TCK is low, and TDO is sampled just before the rising edge that shifts it.

localparam real TCK_HALF = 10.0;

task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
  jtag_tms = tms;
  jtag_tdi = tdi;
  #(TCK_HALF);
  tdo = jtag_tdo;
  jtag_tck = 1'b1;
  #(TCK_HALF);
  jtag_tck = 1'b0;
endtask

task automatic tck_idle(input int cycles);
  logic tdo;
  repeat (cycles) tck_cycle(1'b0, 1'b0, tdo);
endtask

task automatic tap_reset();
  logic tdo;
  repeat (TMS_RESET_CYCLES) tck_cycle(1'b1, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
endtask

// from Run-Test/Idle back to Run-Test/Idle
task automatic ir_scan(input logic [IR_LENGTH-1:0] code, output logic [IR_LENGTH-1:0] captured);
  logic tdo;
  tck_cycle(1'b1, 1'b0, tdo);
  tck_cycle(1'b1, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
  for (int bit_number = 0; bit_number < IR_LENGTH; bit_number++) begin
    tck_cycle(bit_number == IR_LENGTH - 1, code[bit_number], tdo);
    captured[bit_number] = tdo;
  end
  tck_cycle(1'b1, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
endtask

task automatic dr_scan(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
  logic tdo;
  data_out = '0;
  tck_cycle(1'b1, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
  for (int bit_number = 0; bit_number < length; bit_number++) begin
    tck_cycle(bit_number == length - 1, data_in[bit_number], tdo);
    data_out[bit_number] = tdo;
  end
  tck_cycle(1'b1, 1'b0, tdo);
  tck_cycle(1'b0, 1'b0, tdo);
endtask
