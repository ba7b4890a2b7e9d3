`timescale 1ns/1ps

module four_state_tb;

`include "tap_registers.svh"

  localparam int IDLE_CYCLES = 200;
  localparam int TILE_LIMIT = 2000;
  localparam int BEAT_LIMIT = 200;
  localparam logic [2:0] KIND_PAYLOAD = 3'd1;
  localparam logic [2:0] KIND_TRAILER = 3'd6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic [2:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [7:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic jtag_tck = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;
  logic jtag_tdo_en;
  logic [15:0] scan_out;

  sfc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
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
  int cycles_checked = 0;
  bit checking = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 50) begin
      $display("FAIL %0.1f ns: %s", $realtime, message);
      $fflush;
    end
  endtask

  function automatic bit known(input logic [127:0] value, input int width);
    for (int i = 0; i < width; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1)
        return 0;
    return 1;
  endfunction

  // control outputs, sampled between clk edges once the reset has ended
  localparam int SIGNALS = 8;
  string signal_name [SIGNALS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "jtag_tdo_en",
                                   "jtag_tdo", "scan_out", "m_axis_tdata on a valid beat"};
  localparam int PHASES = 2;
  string phase_name [PHASES] = '{"idle", "tile"};
  int phase = 0;
  int phase_cycles [PHASES];
  int unknown_count [PHASES][SIGNALS];
  realtime first_unknown [PHASES][SIGNALS];

  function automatic string bits_text(input logic [127:0] value, input int width);
    string text;
    text = $sformatf("%b", value);
    return text.substr(128 - width, 127);
  endfunction

  task automatic unknown(input int signal, input logic [127:0] value, input int width);
    if (known(value, width))
      return;
    if (unknown_count[phase][signal] == 0) begin
      first_unknown[phase][signal] = $realtime;
      fail($sformatf("%s is %s", signal_name[signal], bits_text(value, width)));
    end
    unknown_count[phase][signal]++;
  endtask

  always @(negedge clk) begin
    if (checking) begin
      cycles_checked++;
      phase_cycles[phase]++;
      unknown(0, s_axis_tready, 1);
      unknown(1, m_axis_tvalid, 1);
      unknown(2, m_axis_tlast, 1);
      unknown(3, m_axis_tuser, 8);
      unknown(4, jtag_tdo_en, 1);
      unknown(5, jtag_tdo, 1);
      unknown(6, scan_out, 16);
      if (m_axis_tvalid === 1'b1)
        unknown(7, m_axis_tdata, 128);
      if (scan_out !== 16'b0 && known(scan_out, 16))
        fail($sformatf("scan_out is %b with scan_en low", scan_out));
    end
  end

  task automatic send_beat(input logic [2:0] kind, input logic [127:0] data, input logic last, output bit taken);
    int waited = 0;
    @(negedge clk);
    s_axis_tdata = data;
    s_axis_tuser = kind;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do begin
      @(posedge clk);
      waited++;
    end while (s_axis_tready !== 1'b1 && waited < BEAT_LIMIT);
    taken = s_axis_tready === 1'b1;
    if (!taken)
      fail($sformatf("s_axis_tready is %b after %0d cycles with a beat waiting", s_axis_tready, waited));
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // a 1-D tile of four entries, coordinates 7, 3, 9 and 1
  logic [15:0] coordinates [4] = '{16'd7, 16'd3, 16'd9, 16'd1};
  logic [15:0] values [4] = '{16'h1111, 16'h2222, 16'h3333, 16'h4444};

  initial begin
    logic [IR_LENGTH-1:0] captured;
    logic [63:0] value;
    logic [127:0] config_beat;
    logic [127:0] payload;
    logic [127:0] expected;
    int beats;
    int shown;
    int waited;
    bit trailer_seen;
    bit taken;
    bit skip_reset;

    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset)
      rst_n = 1'b1;

    // the TMS reset completes while rst_n is still low
    #3.3;
    if (!skip_reset)
      tap_reset();
    else
      tck_idle(TMS_RESET_CYCLES + 1);
    #20;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1;
    $display("%0.1f ns: reset released", $realtime);
    $fflush;
    repeat (IDLE_CYCLES) @(posedge clk);

    ir_scan(IR_IDCODE, captured);
    dr_scan(IDCODE_LENGTH, '0, value);
    if (captured !== IR_CAPTURE || value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IR captured %b and IDCODE read %h", captured, value[31:0]));
    repeat (IDLE_CYCLES) @(posedge clk);

    config_beat = '0;
    config_beat[1:0] = 2'd1;
    config_beat[19:8] = 12'd4;
    payload = '0;
    for (int slot = 0; slot < 4; slot++)
      payload[32 * slot +: 32] = {coordinates[slot], values[slot]};
    phase = 1;
    send_beat(3'd0, config_beat, 1'b0, taken);
    if (taken)
      send_beat(KIND_PAYLOAD, payload, 1'b1, taken);

    expected = {16'd9, 16'h3333, 16'd7, 16'h1111, 16'd3, 16'h2222, 16'd1, 16'h4444};
    beats = 0;
    shown = 0;
    waited = 0;
    trailer_seen = 0;
    while (taken && !trailer_seen && waited < TILE_LIMIT) begin
      @(posedge clk);
      waited++;
      if (m_axis_tvalid !== 1'b0 && shown++ < 8)
        $display("%0.1f ns: m_axis_tvalid %b tuser %b tlast %b tdata %h", $realtime, m_axis_tvalid, m_axis_tuser,
                 m_axis_tlast, m_axis_tdata);
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        beats++;
        if (m_axis_tuser[2:0] === KIND_PAYLOAD && m_axis_tdata !== expected)
          fail($sformatf("payload beat %h, expected %h", m_axis_tdata, expected));
        if (m_axis_tuser[2:0] === KIND_TRAILER) begin
          trailer_seen = 1;
          if (m_axis_tlast !== 1'b1 || m_axis_tdata[11:0] !== 12'd4 || m_axis_tdata[51:48] !== 4'd0)
            fail($sformatf("trailer %h with tlast %b", m_axis_tdata, m_axis_tlast));
        end
      end
    end
    if (taken && !trailer_seen)
      fail($sformatf("no trailer within %0d cycles", TILE_LIMIT));
    else
      $display("tile of 4 entries: %0d beats, trailer %0d cycles after the last read beat", beats, waited);
    $fflush;
    repeat (IDLE_CYCLES) @(posedge clk);

    for (int index = 0; index < PHASES; index++)
      for (int signal = 0; signal < SIGNALS; signal++)
        if (unknown_count[index][signal] != 0)
          $display("FAIL %s: %s unknown in %0d of %0d cycles, first at %0.1f ns", phase_name[index],
                   signal_name[signal], unknown_count[index][signal], phase_cycles[index],
                   first_unknown[index][signal]);
    if (errors == 0)
      $display("PASS four_state: no unknown control output in %0d cycles after the reset", cycles_checked);
    else
      $display("FAIL four_state: %0d errors in %0d cycles", errors, cycles_checked);
    $finish;
  end

endmodule
