`timescale 1ns / 1ps

module sfc_tap_tb;

  localparam real TCK_HALF = 10.0;

  logic         clk = 1'b0;
  logic         rst_n_pin = 1'b0;
  logic         rst_n;
  logic         jtag_tck = 1'b0;
  logic         jtag_tms = 1'b1;
  logic         jtag_tdi = 1'b0;
  logic         jtag_tdo;
  logic         jtag_tdo_en;
  logic         busy = 1'b0;

  logic         tap_req;
  logic [19:0]  tap_select;
  logic         bist_done;
  logic         run_lost;
  logic [19:0]  fail;
  logic         hold;
  logic [3:0]   lane_req;
  logic [15:0]  lane_sel;
  logic [3:0]   lane_done;
  logic [15:0]  lane_fail;
  logic [3:0]   lane_active;
  logic         mem_en;
  logic [3:0]   mem_ce;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [63:0]  mem_wd;
  logic [63:0]  cnt_rd;
  logic [127:0] stg_rd;

  int           errors = 0;
  logic [19:0]  expect_fail = 20'd0;

  always #0.5 clk = ~clk;

  sfc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_pin),
    .rst_n_out (rst_n)
  );

  sfc_tap u_tap (
    .jtag_tck      (jtag_tck),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .jtag_tdo_en   (jtag_tdo_en),
    .rst_n         (rst_n_pin),
    .scan_en       (1'b0),
    .bist_req      (tap_req),
    .bist_select   (tap_select),
    .bist_done     (bist_done),
    .bist_run_lost (run_lost),
    .bist_fail     (fail)
  );

  sfc_bist_ctrl u_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .tap_req    (tap_req),
    .tap_select (tap_select),
    .done       (bist_done),
    .lost       (run_lost),
    .fail       (fail),
    .hold       (hold),
    .busy       (busy),
    .lane_req   (lane_req),
    .lane_sel   (lane_sel),
    .lane_done  (lane_done),
    .lane_fail  (lane_fail),
    .mem_en     (mem_en),
    .mem_ce     (mem_ce),
    .mem_we     (mem_we),
    .mem_addr   (mem_addr),
    .mem_wd     (mem_wd),
    .cnt_rd     (cnt_rd),
    .stg_rd     (stg_rd)
  );

  sfc_bist_lane_stub u_lane0 (.clk(clk), .rst_n(rst_n), .bist_req(lane_req[0]), .bist_sel(lane_sel[3:0]),
    .bist_done(lane_done[0]), .bist_fail(lane_fail[3:0]), .bist_active(lane_active[0]));
  sfc_bist_lane_stub u_lane1 (.clk(clk), .rst_n(rst_n), .bist_req(lane_req[1]), .bist_sel(lane_sel[7:4]),
    .bist_done(lane_done[1]), .bist_fail(lane_fail[7:4]), .bist_active(lane_active[1]));
  sfc_bist_lane_stub u_lane2 (.clk(clk), .rst_n(rst_n), .bist_req(lane_req[2]), .bist_sel(lane_sel[11:8]),
    .bist_done(lane_done[2]), .bist_fail(lane_fail[11:8]), .bist_active(lane_active[2]));
  sfc_bist_lane_stub u_lane3 (.clk(clk), .rst_n(rst_n), .bist_req(lane_req[3]), .bist_sel(lane_sel[15:12]),
    .bist_done(lane_done[3]), .bist_fail(lane_fail[15:12]), .bist_active(lane_active[3]));

  // top macros, datapath side idle
  sfc_sram_256x32 u_cnt0 (.clk(clk), .ce(1'b0), .we(1'b0), .addr(8'd0), .wd(32'd0), .rd(cnt_rd[31:0]),
    .bist_en(mem_en), .bist_ce(mem_ce[0]), .bist_we(mem_we), .bist_addr(mem_addr), .bist_wd(mem_wd[31:0]));
  sfc_sram_256x32 u_cnt1 (.clk(clk), .ce(1'b0), .we(1'b0), .addr(8'd0), .wd(32'd0), .rd(cnt_rd[63:32]),
    .bist_en(mem_en), .bist_ce(mem_ce[1]), .bist_we(mem_we), .bist_addr(mem_addr), .bist_wd(mem_wd[31:0]));
  sfc_sram_256x64 u_stg0 (.clk(clk), .ce(1'b0), .we(1'b0), .addr(8'd0), .wd(64'd0), .rd(stg_rd[63:0]),
    .bist_en(mem_en), .bist_ce(mem_ce[2]), .bist_we(mem_we), .bist_addr(mem_addr), .bist_wd(mem_wd));
  sfc_sram_256x64 u_stg1 (.clk(clk), .ce(1'b0), .we(1'b0), .addr(8'd0), .wd(64'd0), .rd(stg_rd[127:64]),
    .bist_en(mem_en), .bist_ce(mem_ce[3]), .bist_we(mem_we), .bist_addr(mem_addr), .bist_wd(mem_wd));

  // any macro activity
  logic any_active;
  assign any_active = mem_en | (|lane_active);

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("BENCH FAIL %0t: %s", $time, what);
    end
  endtask

  // tdo is launched on the rising edge and sampled here just before the next one
  task automatic tck_cycle(input bit tms, input bit tdi, output bit tdo, output bit tdo_en);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_HALF);
    tdo = jtag_tdo;
    tdo_en = jtag_tdo_en;
    jtag_tck = 1'b1;
    #(TCK_HALF);
    jtag_tck = 1'b0;
  endtask

  task automatic tms_step(input bit tms);
    bit tdo;
    bit tdo_en;
    tck_cycle(tms, 1'b0, tdo, tdo_en);
    check(!tdo_en && !tdo, "tdo and tdo_en low outside shift");
  endtask

  task automatic idle_tck(input int n);
    repeat (n) tms_step(1'b0);
  endtask

  // five edges with tms high, then to run-test/idle
  task automatic tms_reset();
    repeat (5) tms_step(1'b1);
    tms_step(1'b0);
  endtask

  // from run-test/idle: shift length bits lsb first, back to run-test/idle
  task automatic scan(input bit ir_scan, input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    bit tdo;
    bit tdo_en;
    data_out = '0;
    tms_step(1'b1);
    if (ir_scan) begin
      tms_step(1'b1);
    end
    tms_step(1'b0);
    tms_step(1'b0);
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, data_in[i], tdo, tdo_en);
      check(tdo_en, "tdo_en high in shift");
      data_out[i] = tdo;
    end
    tms_step(1'b1);
    tms_step(1'b0);
  endtask

  task automatic write_ir(input logic [3:0] code);
    logic [31:0] captured;
    scan(1'b1, 4, {28'd0, code}, captured);
    check(captured[3:0] == 4'b0101, $sformatf("ir captures 0101, got %b", captured[3:0]));
  endtask

  task automatic read_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    scan(1'b0, length, data_in, data_out);
  endtask

  task automatic write_ctrl(input bit run, input logic [19:0] select);
    logic [31:0] old;
    write_ir(4'b1000);
    read_dr(21, {11'd0, select, run}, old);
  endtask

  task automatic read_status(output logic [23:0] status);
    logic [31:0] value;
    write_ir(4'b1001);
    read_dr(24, 32'd0, value);
    status = value[23:0];
  endtask

  function automatic string show(logic [23:0] status);
    return $sformatf("busy %b done %b aborted %b reset %b fail %05h", status[0], status[1], status[2], status[3], status[23:4]);
  endfunction

  // poll until done, at most limit reads
  task automatic wait_done(output logic [23:0] status);
    int polls;
    polls = 0;
    read_status(status);
    while (!status[1] && polls < 40) begin
      idle_tck(10);
      read_status(status);
      polls++;
    end
  endtask

  task automatic bist_run(input logic [19:0] select, input logic [19:0] expected);
    logic [23:0] status;
    write_ctrl(1'b1, select);
    #(2700.0 + 4 * 2 * TCK_HALF);
    wait_done(status);
    check(status[3:0] == 4'b0010, $sformatf("run done: %s", show(status)));
    check(status[23:4] == expected, $sformatf("fail flags %05h, expected %05h", status[23:4], expected));
    write_ctrl(1'b0, select);
    read_status(status);
    check(status[3:0] == 4'b0000, $sformatf("done falls after run = 0: %s", show(status)));
    check(!any_active && !hold, "macros returned");
  endtask

  logic [31:0] value;
  logic [23:0] status;
  logic [19:0] lane_only;
  int          active_cycles;
  int          kept = 0;
  int          lost = 0;

  always @(posedge clk) begin
    if (lane_active[0]) begin
      active_cycles++;
    end
  end

  initial begin
    void'($value$plusargs("expect_fail=%h", expect_fail));

    // tap reset from whatever state the flops start in, core in reset meanwhile
    #0.37;
    tms_reset();
    read_dr(32, 32'd0, value);
    check(value == 32'h15FC_0001, $sformatf("idcode after reset, got %08h", value));
    read_status(status);
    check(status[3] == 1'b1, "core_in_reset while rst_n is low");
    rst_n_pin = 1'b1;
    #50;
    read_status(status);
    check(status == 24'd0, $sformatf("status after reset: %s", show(status)));

    // idcode through pause-dr
    write_ir(4'b0001);
    begin
      bit tdo;
      bit tdo_en;
      logic [31:0] id;
      tms_step(1'b1);
      tms_step(1'b0);
      tms_step(1'b0);
      for (int i = 0; i < 32; i++) begin
        tck_cycle(i == 15 || i == 31, 1'b0, tdo, tdo_en);
        id[i] = tdo;
        if (i == 15) begin
          tms_step(1'b0);
          tms_step(1'b0);
          tms_step(1'b1);
          tms_step(1'b0);
        end
      end
      tms_step(1'b1);
      tms_step(1'b0);
      check(id == 32'h15FC_0001, $sformatf("idcode through pause, got %08h", id));
    end

    // bypass: bypass code, extest and an unused code
    for (int k = 0; k < 3; k++) begin
      logic [3:0] code;
      code = (k == 0) ? 4'b1111 : (k == 1) ? 4'b0000 : 4'b0110;
      write_ir(code);
      read_dr(9, 32'h0000_01a5, value);
      check(value[8:0] == {8'ha5, 1'b0}, $sformatf("bypass %b, got %03h", code, value[8:0]));
    end

    // bist_ctrl captures its content; a tms reset clears it and selects idcode
    write_ctrl(1'b0, 20'habcde);
    write_ir(4'b1000);
    read_dr(21, 32'd0, value);
    check(value[20:0] == {20'habcde, 1'b0}, $sformatf("bist_ctrl read back, got %06h", value[20:0]));
    tms_reset();
    read_dr(32, 32'd0, value);
    check(value == 32'h15FC_0001, "idcode selected by tms reset");
    write_ir(4'b1000);
    read_dr(21, 32'd0, value);
    check(value[20:0] == 21'd0, "bist_ctrl cleared by tms reset");

    // full run
    bist_run(20'd0, expect_fail);

    // selected macros: lane 2 and staging memory 18
    lane_only = 20'h40f00;
    active_cycles = 0;
    bist_run(lane_only, expect_fail & lane_only);
    check(active_cycles == 0, "unselected lane stays idle");

    // a request waits for the open tile
    busy = 1'b1;
    write_ctrl(1'b1, 20'd0);
    idle_tck(10);
    check(hold && !any_active, "hold while the tile is open");
    read_status(status);
    check(status[3:0] == 4'b0001, $sformatf("busy while waiting: %s", show(status)));
    busy = 1'b0;
    idle_tck(2);
    check(any_active, "run starts once idle");
    #3000;
    wait_done(status);
    check(status[3:0] == 4'b0010, $sformatf("run after wait: %s", show(status)));
    write_ctrl(1'b0, 20'd0);

    // run = 1 while done is high is ignored
    write_ctrl(1'b1, 20'd0);
    #3000;
    wait_done(status);
    write_ctrl(1'b1, 20'd0);
    idle_tck(20);
    read_status(status);
    check(status[3:0] == 4'b0010 && !any_active, $sformatf("run = 1 with done high ignored: %s", show(status)));
    write_ctrl(1'b0, 20'd0);

    // abort by run = 0
    write_ctrl(1'b1, 20'd0);
    #500;
    check(any_active, "running before abort");
    write_ctrl(1'b0, 20'd0);
    check(!any_active && !hold, "abort returns the macros");
    read_status(status);
    check(status[3:0] == 4'b0100, $sformatf("aborted by run = 0: %s", show(status)));
    #3000;
    read_status(status);
    check(status[3:0] == 4'b0100, $sformatf("stays aborted: %s", show(status)));
    bist_run(20'd0, expect_fail);

    // tms reset mid run
    write_ctrl(1'b1, 20'd0);
    #500;
    tms_reset();
    idle_tck(1);
    check(!any_active && !hold, "tms reset aborts the run");
    read_status(status);
    check(status[3:0] == 4'b0000, $sformatf("status after tms reset: %s", show(status)));
    #3000;
    check(!any_active, "no restart after tms reset");
    bist_run(20'd0, expect_fail);

    // core reset mid run with tck stopped
    write_ctrl(1'b1, 20'd0);
    #500;
    rst_n_pin = 1'b0;
    #10.3;
    rst_n_pin = 1'b1;
    #5000;
    check(!any_active && !hold, "core reset aborts the run and frees the datapath");
    read_status(status);
    check(status[3:0] == 4'b0100, $sformatf("aborted after core reset: %s", show(status)));
    idle_tck(4);
    check(!run_lost, "run-lost flag cleared once the request is low");
    bist_run(20'd0, expect_fail);

    // core reset after done has been read
    write_ctrl(1'b1, 20'd0);
    #3000;
    wait_done(status);
    rst_n_pin = 1'b0;
    #4.1;
    rst_n_pin = 1'b1;
    #20;
    read_status(status);
    check(status[3:0] == 4'b0010 && status[23:4] == expect_fail, $sformatf("result read back after core reset: %s", show(status)));
    write_ctrl(1'b0, 20'd0);
    read_status(status);
    check(status[3:0] == 4'b0000, $sformatf("done falls after run = 0: %s", show(status)));

    // a request raised during a core reset is lost, and the old result is not reported
    rst_n_pin = 1'b0;
    idle_tck(2);
    write_ctrl(1'b1, 20'd0);
    idle_tck(4);
    read_status(status);
    check(status[3:0] == 4'b1100, $sformatf("request during core reset aborted: %s", show(status)));
    rst_n_pin = 1'b1;
    #3000;
    read_status(status);
    check(status[3:0] == 4'b0100 && !any_active, $sformatf("no run after the reset: %s", show(status)));
    bist_run(20'd0, expect_fail);

    // core reset swept across the end of the run
    for (int k = 0; k < 40; k += 2) begin
      write_ctrl(1'b1, 20'd0);
      wait (any_active);
      #(2545.0 + k * 1.0);
      rst_n_pin = 1'b0;
      #3.2;
      rst_n_pin = 1'b1;
      #10;
      read_status(status);
      if (status[1]) begin
        kept++;
        check(status[3:0] == 4'b0010 && status[23:4] == expect_fail,
          $sformatf("reset %0d cycles after done, done with flags: %s", k, show(status)));
      end else begin
        lost++;
        check(status[3:0] == 4'b0100, $sformatf("reset %0d cycles after done, aborted: %s", k, show(status)));
      end
      write_ctrl(1'b0, 20'd0);
      idle_tck(4);
    end

    $display("reset after done: %0d kept the result, %0d aborted", kept, lost);
    check(kept > 0 && lost > 0, "sweep reaches both outcomes");

    // back to normal after everything
    bist_run(20'd0, expect_fail);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
