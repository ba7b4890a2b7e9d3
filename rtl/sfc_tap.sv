module sfc_tap (
  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  output logic        jtag_tdo_en,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        bist_req,
  output logic [19:0] bist_select,
  input  logic        bist_done,
  input  logic        bist_run_lost,
  input  logic [19:0] bist_fail
);

  // tap states
  localparam logic [3:0]  TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0]  RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0]  SELECT_DR        = 4'd2;
  localparam logic [3:0]  CAPTURE_DR       = 4'd3;
  localparam logic [3:0]  SHIFT_DR         = 4'd4;
  localparam logic [3:0]  EXIT1_DR         = 4'd5;
  localparam logic [3:0]  PAUSE_DR         = 4'd6;
  localparam logic [3:0]  EXIT2_DR         = 4'd7;
  localparam logic [3:0]  UPDATE_DR        = 4'd8;
  localparam logic [3:0]  SELECT_IR        = 4'd9;
  localparam logic [3:0]  CAPTURE_IR       = 4'd10;
  localparam logic [3:0]  SHIFT_IR         = 4'd11;
  localparam logic [3:0]  EXIT1_IR         = 4'd12;
  localparam logic [3:0]  PAUSE_IR         = 4'd13;
  localparam logic [3:0]  EXIT2_IR         = 4'd14;
  localparam logic [3:0]  UPDATE_IR        = 4'd15;

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE         = 32'h15FC_0001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  tms_history;
  logic        tap_reset;

  logic [3:0]  ir_shift;
  logic [3:0]  ir;
  logic [31:0] dr_shift;
  logic [31:0] dr_shifted;
  logic [31:0] dr_capture;
  logic [20:0] ctrl;

  logic        done_sync;
  logic        run_lost_sync;
  logic        rst_n_sync;
  logic        ctrl_update;
  logic        raise;
  logic        drop;
  logic        lost;
  logic        finished;
  logic        aborted;
  logic [19:0] fail_copy;
  logic [23:0] status;

  logic        shift_clk;
  logic        ctrl_clk;
  logic        copy_clk;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // five edges with tms high force test-logic-reset outright, so that an unknown
  // state in four-state simulation can't survive the tms reset sequence
  always_ff @(posedge jtag_tck) begin
    tms_history <= {tms_history[2:0], jtag_tms};
    if (jtag_tms && (&tms_history)) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  assign tap_reset = (state == TEST_LOGIC_RESET);

  // instruction register
  always_ff @(posedge jtag_tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0101;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {jtag_tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge jtag_tck) begin
    if (tap_reset) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // data registers share one shift register, tdi enters at the top bit of the selected length
  assign status = {fail_copy, ~rst_n_sync, aborted, finished, bist_req & ~finished};

  always_comb begin
    case (ir)
      IR_IDCODE:      dr_capture = IDCODE;
      IR_BIST_CTRL:   dr_capture = {11'd0, ctrl};
      IR_BIST_STATUS: dr_capture = {8'd0, status};
      default:        dr_capture = 32'd0;
    endcase
  end

  always_comb begin
    dr_shifted = {jtag_tdi, dr_shift[31:1]};
    case (ir)
      IR_IDCODE:      dr_shifted[31] = jtag_tdi;
      IR_BIST_CTRL:   dr_shifted[20] = jtag_tdi;
      IR_BIST_STATUS: dr_shifted[23] = jtag_tdi;
      default:        dr_shifted[0] = jtag_tdi;
    endcase
  end

  sfc_clock_gate u_shift_gate (
    .clk       (jtag_tck),
    .enable    ((state == CAPTURE_DR) | (state == SHIFT_DR)),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    dr_shift <= (state == CAPTURE_DR) ? dr_capture : dr_shifted;
  end

  // tdo straight from the shift flops, launched on the rising edge
  assign jtag_tdo_en = (state == SHIFT_DR) | (state == SHIFT_IR);
  assign jtag_tdo = ((state == SHIFT_DR) & dr_shift[0]) | ((state == SHIFT_IR) & ir_shift[0]);

  // clk side results
  // fail flags are not synchronized: they are final before bist_done rises and are
  // sampled only on the rise of done_sync, so they are quasi-static here
  sfc_sync #(.WIDTH(3)) u_sync (
    .clk (jtag_tck),
    .d   ({bist_done, bist_run_lost, rst_n}),
    .q   ({done_sync, run_lost_sync, rst_n_sync})
  );

  // bist handshake
  assign ctrl_update = (state == UPDATE_DR) & (ir == IR_BIST_CTRL);
  assign raise = ctrl_update & dr_shift[0] & ~done_sync;
  assign drop = ctrl_update & ~dr_shift[0];
  assign lost = run_lost_sync & bist_req;

  // the gates of ctrl and fail_copy open in test-logic-reset too, since their flops have no asynchronous reset
  sfc_clock_gate u_ctrl_gate (
    .clk       (jtag_tck),
    .enable    (tap_reset | ctrl_update),
    .scan_en   (scan_en),
    .gated_clk (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    ctrl <= tap_reset ? 21'd0 : dr_shift[20:0];
  end

  assign bist_select = ctrl[20:1];

  // a run that had finished before the core reset keeps its result and is not aborted
  always_ff @(posedge jtag_tck) begin
    if (tap_reset) begin
      bist_req <= 1'b0;
      finished <= 1'b0;
      aborted <= 1'b0;
    end else begin
      if (lost) begin
        bist_req <= 1'b0;
      end else if (raise) begin
        bist_req <= 1'b1;
      end else if (drop) begin
        bist_req <= 1'b0;
      end

      if (raise || drop) begin
        finished <= 1'b0;
      end else if (done_sync && bist_req) begin
        finished <= 1'b1;
      end

      if (lost && (raise || !(finished || done_sync))) begin
        aborted <= 1'b1;
      end else if (raise) begin
        aborted <= 1'b0;
      end else if (drop && bist_req && !finished) begin
        aborted <= 1'b1;
      end
    end
  end

  sfc_clock_gate u_copy_gate (
    .clk       (jtag_tck),
    .enable    (tap_reset | (done_sync & bist_req & ~finished)),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    fail_copy <= tap_reset ? 20'd0 : bist_fail;
  end

endmodule
