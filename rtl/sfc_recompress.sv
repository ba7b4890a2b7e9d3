module sfc_recompress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   tile_ndims,
  input  logic [2:0]   tile_error,
  input  logic         entry_valid,
  output logic         entry_ready,
  input  logic [63:0]  entry_data,
  input  logic         entry_last,
  output logic [1:0]   cnt_ce,
  output logic [1:0]   cnt_we,
  output logic [15:0]  cnt_addr,
  output logic [63:0]  cnt_wd,
  input  logic [63:0]  cnt_rd,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [2:0]   beat_kind,
  input  logic         beat_room
);

  localparam logic [2:0] KIND_PAYLOAD = 3'd1;
  localparam logic [2:0] KIND_CRD0 = 3'd2;
  localparam logic [2:0] KIND_CRD1 = 3'd3;
  localparam logic [2:0] KIND_PTR0 = 3'd4;
  localparam logic [2:0] KIND_PTR1 = 3'd5;
  localparam logic [2:0] KIND_TRAILER = 3'd6;

  typedef enum logic [2:0] {
    RUN,
    CLOSE,
    SETTLE,
    READ,
    DRAIN,
    TRAILER
  } state_t;

  state_t state;

  // entry stage
  logic        take;
  logic        have_prev;
  logic        stage_valid;
  logic        stage_last;
  logic        stage_first;
  logic        stage_same_outer;
  logic        stage_same_middle;
  logic [63:0] stage_data;

  logic        three_dims;
  logic        two_dims;
  logic        is_entry;
  logic        is_end;
  logic        new_outer;
  logic        new_middle;
  logic        open0;
  logic        open1;
  logic [15:0] outer_coord;
  logic [15:0] middle_coord;

  // segment levels
  logic [8:0]  count0;
  logic [8:0]  count1;
  logic [11:0] total0;
  logic [11:0] total1;
  logic [15:0] pair_low0;
  logic [15:0] pair_low1;
  logic [11:0] entries;
  logic        segment_error;

  // counter memory writes
  logic        write0_valid;
  logic        write0_macro;
  logic [6:0]  write0_word;
  logic [31:0] write0_data;
  logic        write1_valid;
  logic        write1_macro;
  logic [6:0]  write1_word;
  logic [31:0] write1_data;
  logic [1:0]  hit0;
  logic [1:0]  hit1;
  logic        write0_done;

  // packers
  logic [2:0][31:0] payload_slot;
  logic [6:0][15:0] crd0_slot;
  logic [6:0][15:0] crd1_slot;
  logic         payload_valid;
  logic [127:0] payload_beat;
  logic         crd0_valid;
  logic [127:0] crd0_beat;
  logic         crd1_valid;
  logic [127:0] crd1_beat;
  logic         pointer_valid;
  logic [127:0] pointer_beat;
  logic         pointer_level;
  logic         trailer_valid;
  logic [127:0] trailer_beat;

  logic         payload_grant;
  logic         crd0_grant;
  logic         crd1_grant;
  logic         pointer_grant;
  logic         trailer_grant;

  logic         payload_partial;
  logic         crd0_partial;
  logic         crd1_partial;
  logic         flush_blocked;
  logic         close_fire;
  logic         writes_idle;
  logic [127:0] payload_flush;
  logic [127:0] crd0_flush;
  logic [127:0] crd1_flush;

  // pointer read-out
  logic         read_level;
  logic [6:0]   read_word;
  logic         read_issue;
  logic         read_final_word;
  logic         read_last_level;
  logic         capture_valid;
  logic         capture_level;
  logic         capture_odd;
  logic         capture_final_word;
  logic         capture_last_level;
  logic [63:0]  capture_low;
  logic [1:0]   capture_tail;
  logic [63:0]  capture_masked;
  logic         tile_clear;

  // clock gates
  logic         stage_clk;
  logic         write0_clk;
  logic         write1_clk;
  logic         payload_clk;
  logic         crd0_clk;
  logic         crd1_clk;
  logic         capture_clk;
  logic         pointer_clk;
  logic         trailer_clk;

  assign three_dims = (tile_ndims == 2'd3);
  assign two_dims = (tile_ndims == 2'd2);

  // entry stage, compares against the previous entry
  assign entry_ready = beat_room & (state == RUN) & ~(stage_valid & stage_last);
  assign take = entry_valid & entry_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      have_prev <= 1'b0;
    end else begin
      stage_valid <= take;
      if (tile_clear) begin
        have_prev <= 1'b0;
      end else if (take & ~entry_last) begin
        have_prev <= 1'b1;
      end
    end
  end

  sfc_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_last <= entry_last;
    stage_first <= ~have_prev;
    stage_same_outer <= (entry_data[63:48] == stage_data[63:48]);
    stage_same_middle <= (entry_data[47:32] == stage_data[47:32]);
    stage_data <= entry_data;
  end

  // segment detection
  assign is_entry = stage_valid & ~stage_last;
  assign is_end = stage_valid & stage_last;
  assign new_outer = stage_first | (three_dims ? ~stage_same_outer : ~stage_same_middle);
  assign new_middle = stage_first | ~stage_same_outer | ~stage_same_middle;
  assign open0 = is_entry & (two_dims | three_dims) & new_outer & ~count0[8];
  assign open1 = is_entry & three_dims & new_middle & ~count1[8];
  assign outer_coord = three_dims ? stage_data[63:48] : stage_data[47:32];
  assign middle_coord = stage_data[47:32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count0 <= 9'd0;
      count1 <= 9'd0;
      total0 <= 12'd0;
      total1 <= 12'd0;
      pair_low0 <= 16'd0;
      pair_low1 <= 16'd0;
      entries <= 12'd0;
      segment_error <= 1'b0;
    end else if (tile_clear) begin
      count0 <= 9'd0;
      count1 <= 9'd0;
      total0 <= 12'd0;
      total1 <= 12'd0;
      pair_low0 <= 16'd0;
      pair_low1 <= 16'd0;
      entries <= 12'd0;
      segment_error <= 1'b0;
    end else begin
      if (is_entry) begin
        entries <= entries + 12'd1;
        total1 <= total1 + 12'd1;
      end
      if (is_entry & (three_dims ? open1 : 1'b1)) begin
        total0 <= total0 + 12'd1;
      end
      if (open0) begin
        count0 <= count0 + 9'd1;
      end
      if (open1) begin
        count1 <= count1 + 9'd1;
      end
      if (open0 & ~count0[0]) begin
        pair_low0 <= {4'h0, total0};
      end
      if (open1 & ~count1[0]) begin
        pair_low1 <= {4'h0, total1};
      end
      if (is_entry & ((two_dims | three_dims) & new_outer & count0[8])) begin
        segment_error <= 1'b1;
      end
      if (is_entry & (three_dims & new_middle & count1[8])) begin
        segment_error <= 1'b1;
      end
    end
  end

  // pointer pairs, ptr[k] goes to macro k[1], word k[8:2], half k[0]
  assign writes_idle = ~write0_valid & ~write1_valid;
  assign hit1[0] = write1_valid & ~write1_macro;
  assign hit1[1] = write1_valid & write1_macro;
  assign hit0[0] = write0_valid & ~write0_macro & ~hit1[0];
  assign hit0[1] = write0_valid & write0_macro & ~hit1[1];
  assign write0_done = |hit0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write0_valid <= 1'b0;
      write1_valid <= 1'b0;
    end else begin
      write0_valid <= (open0 & count0[0]) | (close_fire & (two_dims | three_dims)) | (write0_valid & ~write0_done);
      write1_valid <= (open1 & count1[0]) | (close_fire & three_dims);
    end
  end

  sfc_clock_gate u_write0_gate (
    .clk       (clk),
    .enable    (close_fire | (open0 & count0[0])),
    .scan_en   (scan_en),
    .gated_clk (write0_clk)
  );

  sfc_clock_gate u_write1_gate (
    .clk       (clk),
    .enable    (close_fire | (open1 & count1[0])),
    .scan_en   (scan_en),
    .gated_clk (write1_clk)
  );

  always_ff @(posedge write0_clk) begin
    write0_macro <= count0[1];
    write0_word <= count0[8:2];
    write0_data <= (close_fire & ~count0[0]) ? {20'h0, total0} : {4'h0, total0, pair_low0};
  end

  always_ff @(posedge write1_clk) begin
    write1_macro <= count1[1];
    write1_word <= count1[8:2];
    write1_data <= (close_fire & ~count1[0]) ? {20'h0, total1} : {4'h0, total1, pair_low1};
  end

  // counter memory ports
  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      cnt_ce[macro] = hit0[macro] | hit1[macro] | read_issue;
      cnt_we[macro] = hit0[macro] | hit1[macro];
      if (hit1[macro]) begin
        cnt_addr[8*macro +: 8] = {1'b1, write1_word};
        cnt_wd[32*macro +: 32] = write1_data;
      end else if (hit0[macro]) begin
        cnt_addr[8*macro +: 8] = {1'b0, write0_word};
        cnt_wd[32*macro +: 32] = write0_data;
      end else begin
        cnt_addr[8*macro +: 8] = {read_level, read_word};
        cnt_wd[32*macro +: 32] = write0_data;
      end
    end
  end

  // payload and coordinate packers
  for (genvar slot = 0; slot < 3; slot++) begin : g_payload_slot
    logic slot_clk;

    sfc_clock_gate u_gate (
      .clk       (clk),
      .enable    (is_entry & (entries[1:0] == 2'(slot))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      payload_slot[slot] <= stage_data[31:0];
    end
  end

  for (genvar slot = 0; slot < 7; slot++) begin : g_crd_slot
    logic crd0_slot_clk;
    logic crd1_slot_clk;

    sfc_clock_gate u_crd0_gate (
      .clk       (clk),
      .enable    (open0 & (count0[2:0] == 3'(slot))),
      .scan_en   (scan_en),
      .gated_clk (crd0_slot_clk)
    );

    sfc_clock_gate u_crd1_gate (
      .clk       (clk),
      .enable    (open1 & (count1[2:0] == 3'(slot))),
      .scan_en   (scan_en),
      .gated_clk (crd1_slot_clk)
    );

    always_ff @(posedge crd0_slot_clk) begin
      crd0_slot[slot] <= outer_coord;
    end

    always_ff @(posedge crd1_slot_clk) begin
      crd1_slot[slot] <= middle_coord;
    end
  end

  always_comb begin
    payload_flush = '0;
    crd0_flush = '0;
    crd1_flush = '0;
    for (int slot = 0; slot < 3; slot++) begin
      if (2'(slot) < entries[1:0]) begin
        payload_flush[32*slot +: 32] = payload_slot[slot];
      end
    end
    for (int slot = 0; slot < 7; slot++) begin
      if (3'(slot) < count0[2:0]) begin
        crd0_flush[16*slot +: 16] = crd0_slot[slot];
      end
      if (3'(slot) < count1[2:0]) begin
        crd1_flush[16*slot +: 16] = crd1_slot[slot];
      end
    end
  end

  assign payload_partial = (entries[1:0] != 2'd0);
  assign crd0_partial = (count0[2:0] != 3'd0);
  assign crd1_partial = (count1[2:0] != 3'd0);

  // the payload beat is always granted, so its partial beat leaves with the end marker, and a partial coordinate beat
  // waits until its own beat register has left
  assign flush_blocked = (crd0_partial & crd0_valid & ~crd0_grant) | (crd1_partial & crd1_valid & ~crd1_grant);
  assign close_fire = (state == CLOSE) & ~flush_blocked & writes_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_valid <= 1'b0;
      crd0_valid <= 1'b0;
      crd1_valid <= 1'b0;
    end else begin
      if ((is_entry & (entries[1:0] == 2'd3)) | (is_end & payload_partial)) begin
        payload_valid <= 1'b1;
      end else if (payload_grant) begin
        payload_valid <= 1'b0;
      end
      if ((open0 & (count0[2:0] == 3'd7)) | (close_fire & crd0_partial)) begin
        crd0_valid <= 1'b1;
      end else if (crd0_grant) begin
        crd0_valid <= 1'b0;
      end
      if ((open1 & (count1[2:0] == 3'd7)) | (close_fire & crd1_partial)) begin
        crd1_valid <= 1'b1;
      end else if (crd1_grant) begin
        crd1_valid <= 1'b0;
      end
    end
  end

  sfc_clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (is_end | (is_entry & (entries[1:0] == 2'd3))),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  sfc_clock_gate u_crd0_gate (
    .clk       (clk),
    .enable    ((close_fire & crd0_partial) | (open0 & (count0[2:0] == 3'd7))),
    .scan_en   (scan_en),
    .gated_clk (crd0_clk)
  );

  sfc_clock_gate u_crd1_gate (
    .clk       (clk),
    .enable    ((close_fire & crd1_partial) | (open1 & (count1[2:0] == 3'd7))),
    .scan_en   (scan_en),
    .gated_clk (crd1_clk)
  );

  always_ff @(posedge payload_clk) begin
    if (is_end) begin
      payload_beat <= payload_flush;
    end else begin
      payload_beat <= {stage_data[31:0], payload_slot[2], payload_slot[1], payload_slot[0]};
    end
  end

  always_ff @(posedge crd0_clk) begin
    if (close_fire) begin
      crd0_beat <= crd0_flush;
    end else begin
      crd0_beat <= {outer_coord, crd0_slot[6], crd0_slot[5], crd0_slot[4], crd0_slot[3], crd0_slot[2], crd0_slot[1], crd0_slot[0]};
    end
  end

  always_ff @(posedge crd1_clk) begin
    if (close_fire) begin
      crd1_beat <= crd1_flush;
    end else begin
      crd1_beat <= {middle_coord, crd1_slot[6], crd1_slot[5], crd1_slot[4], crd1_slot[3], crd1_slot[2], crd1_slot[1], crd1_slot[0]};
    end
  end

  // tile state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RUN;
    end else begin
      case (state)
        RUN: begin
          if (is_end) begin
            state <= CLOSE;
          end
        end
        CLOSE: begin
          if (close_fire) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (writes_idle & ~payload_valid & ~crd0_valid & ~crd1_valid) begin
            state <= (two_dims | three_dims) ? READ : TRAILER;
          end
        end
        READ: begin
          if (read_issue & read_final_word & read_last_level) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (capture_valid & capture_final_word & capture_last_level) begin
            state <= TRAILER;
          end
        end
        TRAILER: begin
          if (trailer_grant) begin
            state <= RUN;
          end
        end
        default: begin
          state <= RUN;
        end
      endcase
    end
  end

  assign tile_clear = trailer_grant;

  // pointer read-out, four values a cycle from both macros
  assign read_issue = (state == READ) & beat_room;
  assign read_final_word = read_level ? (read_word == count1[8:2]) : (read_word == count0[8:2]);
  assign read_last_level = read_level | ~three_dims;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_level <= 1'b0;
      read_word <= 7'd0;
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_issue;
      if (tile_clear) begin
        read_level <= 1'b0;
        read_word <= 7'd0;
      end else if (read_issue) begin
        if (read_final_word) begin
          read_level <= 1'b1;
          read_word <= 7'd0;
        end else begin
          read_word <= read_word + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      capture_level <= read_level;
      capture_odd <= read_word[0];
      capture_final_word <= read_final_word;
      capture_last_level <= read_last_level;
    end
  end

  // values past the level's last pointer read as zero
  assign capture_tail = capture_level ? count1[1:0] : count0[1:0];

  always_comb begin
    capture_masked = cnt_rd;
    if (capture_final_word) begin
      for (int slot = 1; slot < 4; slot++) begin
        if (2'(slot) > capture_tail) begin
          capture_masked[16*slot +: 16] = 16'h0;
        end
      end
    end
  end

  sfc_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_valid & ~capture_odd),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_low <= capture_masked;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_valid <= 1'b0;
    end else if (capture_valid & (capture_odd | capture_final_word)) begin
      pointer_valid <= 1'b1;
    end else if (pointer_grant) begin
      pointer_valid <= 1'b0;
    end
  end

  sfc_clock_gate u_pointer_gate (
    .clk       (clk),
    .enable    (capture_valid & (capture_odd | capture_final_word)),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    pointer_beat <= capture_odd ? {capture_masked, capture_low} : {64'h0, capture_masked};
    pointer_level <= capture_level;
  end

  // trailer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trailer_valid <= 1'b0;
    end else if (trailer_grant) begin
      trailer_valid <= 1'b0;
    end else if ((state == TRAILER) & ~trailer_valid) begin
      trailer_valid <= 1'b1;
    end
  end

  sfc_clock_gate u_trailer_gate (
    .clk       (clk),
    .enable    ((state == TRAILER) & ~trailer_valid),
    .scan_en   (scan_en),
    .gated_clk (trailer_clk)
  );

  always_ff @(posedge trailer_clk) begin
    trailer_beat <= {76'h0, segment_error, tile_error, 7'h0, count1, 7'h0, count0, 4'h0, entries};
  end

  // beat arbitration
  assign payload_grant = payload_valid;
  assign crd0_grant = crd0_valid & ~payload_valid;
  assign crd1_grant = crd1_valid & ~payload_valid & ~crd0_valid;
  assign pointer_grant = pointer_valid & ~payload_valid & ~crd0_valid & ~crd1_valid;
  assign trailer_grant = trailer_valid & ~payload_valid & ~crd0_valid & ~crd1_valid & ~pointer_valid;

  assign beat_valid = payload_valid | crd0_valid | crd1_valid | pointer_valid | trailer_valid;

  always_comb begin
    if (payload_valid) begin
      beat_data = payload_beat;
      beat_kind = KIND_PAYLOAD;
    end else if (crd0_valid) begin
      beat_data = crd0_beat;
      beat_kind = KIND_CRD0;
    end else if (crd1_valid) begin
      beat_data = crd1_beat;
      beat_kind = KIND_CRD1;
    end else if (pointer_valid) begin
      beat_data = pointer_beat;
      beat_kind = pointer_level ? KIND_PTR1 : KIND_PTR0;
    end else begin
      beat_data = trailer_beat;
      beat_kind = KIND_TRAILER;
    end
  end

endmodule
