`timescale 1ns / 1ps

// four-state check: the tap leaves an unknown start state after five tms-high edges
module sfc_tap_x_tb;

  logic        jtag_tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_tdo;
  logic        jtag_tdo_en;
  logic        bist_req;
  logic [19:0] bist_select;
  logic [31:0] id;
  int          errors = 0;

  sfc_tap dut (
    .jtag_tck      (jtag_tck),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .jtag_tdo_en   (jtag_tdo_en),
    .rst_n         (1'b0),
    .scan_en       (1'b0),
    .bist_req      (bist_req),
    .bist_select   (bist_select),
    .bist_done     (1'bx),
    .bist_run_lost (1'bx),
    .bist_fail     (20'hxxxxx)
  );

  task automatic edge_with(input logic tms);
    jtag_tms = tms;
    #10;
    jtag_tck = 1'b1;
    #10;
    jtag_tck = 1'b0;
  endtask

  initial begin
    repeat (5) edge_with(1'b1);
    if (dut.state !== 4'd0) begin
      errors++;
      $display("BENCH FAIL state %b after five tms edges", dut.state);
    end
    edge_with(1'b0);
    if (bist_req !== 1'b0 || bist_select !== 20'd0 || jtag_tdo_en !== 1'b0 || jtag_tdo !== 1'b0) begin
      errors++;
      $display("BENCH FAIL outputs unknown after reset: req %b select %h tdo %b %b", bist_req, bist_select, jtag_tdo, jtag_tdo_en);
    end
    edge_with(1'b1);
    edge_with(1'b0);
    edge_with(1'b0);
    for (int i = 0; i < 32; i++) begin
      jtag_tms = (i == 31);
      #10;
      id[i] = jtag_tdo;
      jtag_tck = 1'b1;
      #10;
      jtag_tck = 1'b0;
    end
    if (id !== 32'h15FC_0001) begin
      errors++;
      $display("BENCH FAIL idcode %h", id);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
