`timescale 1ns/1ps

module bist_tb;

`include "tap_registers.svh"

  localparam int STATUS_POLLS = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic jtag_tck = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;
  logic jtag_tdo_en;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [7:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic [15:0] scan_out;

  sfc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(128'b0),
    .s_axis_tuser(3'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .jtag_tck(jtag_tck),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo),
    .jtag_tdo_en(jtag_tdo_en),
    .scan_en(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

`include "tap_tasks.svh"

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s", message);
  endtask

  function automatic string status_text(input logic [BIST_STATUS_LENGTH-1:0] status);
    return $sformatf("busy %b done %b aborted %b core_in_reset %b fail %05h", status[BIST_STATUS_BUSY_LSB],
                     status[BIST_STATUS_DONE_LSB], status[BIST_STATUS_ABORTED_LSB],
                     status[BIST_STATUS_CORE_IN_RESET_LSB], status[BIST_STATUS_FAIL_MSB:BIST_STATUS_FAIL_LSB]);
  endfunction

  task automatic read_status(output logic [BIST_STATUS_LENGTH-1:0] status);
    logic [IR_LENGTH-1:0] captured;
    logic [63:0] value;
    ir_scan(IR_BIST_STATUS, captured);
    dr_scan(BIST_STATUS_LENGTH, '0, value);
    status = value[BIST_STATUS_LENGTH-1:0];
  endtask

  task automatic write_control(input logic run, input logic [MACROS-1:0] select);
    logic [IR_LENGTH-1:0] captured;
    logic [63:0] value;
    logic [BIST_CTRL_LENGTH-1:0] control;
    control = '0;
    control[BIST_CTRL_RUN_LSB] = run;
    control[BIST_CTRL_SELECT_MSB:BIST_CTRL_SELECT_LSB] = select;
    ir_scan(IR_BIST_CTRL, captured);
    dr_scan(BIST_CTRL_LENGTH, 64'(control), value);
  endtask

  // s_axis_tready must stay low while a run holds the macros
  bit run_active = 0;
  int ready_high = 0;
  always @(posedge clk)
    if (run_active && s_axis_tready !== 1'b0)
      ready_high++;

  initial begin
    logic [IR_LENGTH-1:0] captured;
    logic [63:0] value;
    logic [BIST_STATUS_LENGTH-1:0] status;
    logic [MACROS-1:0] expected_fail;
    logic [MACROS-1:0] select;
    int macro;
    int polls;
    realtime started;

    expected_fail = '0;
    select = '0;
    if ($value$plusargs("expect_fail=%d", macro))
      expected_fail[macro] = 1'b1;
    void'($value$plusargs("select=%h", select));

    // both resets, the TMS reset inside the core reset
    #3.3;
    tap_reset();
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    ir_scan(IR_IDCODE, captured);
    if (captured !== IR_CAPTURE)
      fail($sformatf("instruction register captured %b, expected %b", captured, IR_CAPTURE));
    dr_scan(IDCODE_LENGTH, '0, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h, expected %h", value[31:0], IDCODE_VALUE));
    read_status(status);
    $display("before the run: %s", status_text(status));
    if (status[BIST_STATUS_BUSY_LSB] !== 1'b0 || status[BIST_STATUS_DONE_LSB] !== 1'b0)
      fail($sformatf("status before the run: %s", status_text(status)));

    // run
    started = $realtime;
    write_control(1'b1, select);
    run_active = 1;
    #(BIST_WAIT_CYCLES * 1.0 + BIST_WAIT_TCK * 2 * TCK_HALF);
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (status === 'x || ^status === 1'bx)
        fail($sformatf("status holds unknown bits: %b", status));
    end while (status[BIST_STATUS_DONE_LSB] !== 1'b1 && polls < STATUS_POLLS);
    $display("after %0d polls, %0.0f ns after the write: %s", polls, $realtime - started, status_text(status));
    if (status[BIST_STATUS_DONE_LSB] !== 1'b1)
      fail("done never rose");
    if (status[BIST_STATUS_ABORTED_LSB] !== 1'b0)
      fail("the run reads as aborted");
    if (status[BIST_STATUS_FAIL_MSB:BIST_STATUS_FAIL_LSB] !== expected_fail)
      fail($sformatf("fail flags %05h, expected %05h", status[BIST_STATUS_FAIL_MSB:BIST_STATUS_FAIL_LSB],
                     expected_fail));
    run_active = 0;
    if (ready_high != 0)
      fail($sformatf("s_axis_tready was not low in %0d cycles of the run", ready_high));

    // release
    write_control(1'b0, select);
    read_status(status);
    $display("after the release: %s", status_text(status));
    if (status[BIST_STATUS_DONE_LSB] !== 1'b0 || status[BIST_STATUS_BUSY_LSB] !== 1'b0)
      fail($sformatf("status after the release: %s", status_text(status)));
    repeat (10) @(posedge clk);
    if (s_axis_tready !== 1'b1)
      fail($sformatf("s_axis_tready is %b after the release", s_axis_tready));

    if (errors == 0)
      $display("PASS bist: fail flags %05h as expected", expected_fail);
    else
      $display("FAIL bist: %0d errors", errors);
    $finish;
  end

endmodule
