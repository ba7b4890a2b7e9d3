module sfc_front (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [127:0] s_axis_tdata,
  input  logic [2:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  input  logic         hold,
  output logic         busy,
  input  logic         tile_done,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [2:0]   beat_kind,
  output logic [1:0]   beat_error,
  output logic         beat_last,
  output logic [127:0] beat_data
);

  localparam logic [2:0] KIND_CONFIG = 3'd0;
  localparam logic [2:0] KIND_PAYLOAD = 3'd1;
  localparam logic [2:0] KIND_PTR0 = 3'd2;
  localparam logic [2:0] KIND_CRD1 = 3'd3;
  localparam logic [2:0] KIND_PTR1 = 3'd4;
  localparam logic [2:0] KIND_MARK = 3'd7;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_OPEN = 2'd1;
  localparam logic [1:0] STATE_DISCARD = 2'd2;
  localparam logic [1:0] STATE_CLOSED = 2'd3;

  logic [131:0] in_word;
  logic [131:0] head_word;
  logic [131:0] skid_word;
  logic [1:0]   fill;
  logic [1:0]   fill_next;
  logic         push;
  logic         pop;
  logic         port_closed;
  logic         port_closed_next;

  logic [1:0]   state;
  logic [1:0]   state_next;

  logic         head_valid;
  logic         head_last;
  logic [2:0]   head_kind;
  logic [127:0] head_data;

  logic [1:0]   config_ndims;
  logic [1:0]   config_perm0;
  logic [1:0]   config_perm1;
  logic [1:0]   config_perm2;
  logic [11:0]  config_nnz;
  logic [15:3]  config_len0;
  logic [15:0]  config_len1;
  logic         perm_ok;
  logic         config_bad;

  logic [9:0]   left_payload;
  logic [13:0]  left_ptr0;
  logic [13:0]  left_crd1;
  logic [13:0]  left_ptr1;
  logic [9:0]   beats_payload;
  logic [13:0]  beats_ptr0;
  logic [13:0]  beats_crd1;
  logic [13:0]  beats_ptr1;

  logic         is_payload;
  logic         is_ptr0;
  logic         is_crd1;
  logic         is_ptr1;
  logic         zero_payload;
  logic         zero_ptr0;
  logic         zero_crd1;
  logic         zero_ptr1;
  logic         one_payload;
  logic         one_ptr0;
  logic         one_crd1;
  logic         one_ptr1;
  logic         array_open;
  logic         others_done;
  logic         beat_final;
  logic         beat_bad;

  logic         out_free;
  logic         take;
  logic         send;
  logic         start_bad;
  logic [2:0]   send_kind;
  logic [1:0]   send_error;

  logic         head_load;
  logic         skid_load;
  logic         head_clk;
  logic         skid_clk;
  logic         beat_clk;

  // input register slice
  assign in_word = {s_axis_tlast, s_axis_tuser, s_axis_tdata};
  assign push = s_axis_tvalid & s_axis_tready;
  assign pop = take;

  always_comb begin
    fill_next = fill;
    if (push & !pop)
      fill_next = fill + 2'd1;
    if (pop & !push)
      fill_next = fill - 2'd1;
  end

  // The skid word is also written when a push meets a pop at a fill of one. It is unused below a fill
  // of two, so the enable can leave out the pop.
  assign head_load = fill[1] ? pop : push & (fill == 2'd0 | pop);
  assign skid_load = fill == 2'd1 & push;

  sfc_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  sfc_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word <= fill[1] ? skid_word : in_word;
  end

  always_ff @(posedge skid_clk) begin
    skid_word <= in_word;
  end

  // the port closes after tlast until the trailer has left, and a configuration beat is not taken while hold is high
  assign port_closed_next = (port_closed & !tile_done) | (push & s_axis_tlast);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 2'd0;
      port_closed <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      fill <= fill_next;
      port_closed <= port_closed_next;
      s_axis_tready <= !fill_next[1] & !port_closed_next & (!hold | state_next != STATE_IDLE);
    end
  end

  assign head_valid = fill != 2'd0;
  assign head_last = head_word[131];
  assign head_kind = head_word[130:128];
  assign head_data = head_word[127:0];

  // configuration fields
  assign config_ndims = head_data[1:0];
  assign config_perm0 = head_data[3:2];
  assign config_perm1 = head_data[5:4];
  assign config_perm2 = head_data[7:6];
  assign config_nnz = head_data[19:8];
  assign config_len0 = head_data[35:23];
  assign config_len1 = head_data[51:36];

  always_comb begin
    case (config_ndims)
      2'd1: perm_ok = config_perm0 == 2'd0;
      2'd2: perm_ok = config_perm0[1] == 1'b0 & config_perm1 == {1'b0, !config_perm0[0]};
      2'd3: perm_ok = config_perm0 != 2'd3 & config_perm1 != 2'd3 & config_perm2 != 2'd3 & config_perm0 != config_perm1 & config_perm0 != config_perm2 & config_perm1 != config_perm2;
      default: perm_ok = 1'b0;
    endcase
  end

  assign config_bad = config_ndims == 2'd0 | !perm_ok | config_nnz > 12'd2048;

  // beats of each array
  assign beats_payload = config_nnz[11:2] + {9'd0, config_nnz[1:0] != 2'd0};
  assign beats_ptr0 = {1'b0, config_len0[15:3]} + 14'd1;
  assign beats_crd1 = {1'b0, config_len1[15:3]} + {13'd0, config_len1[2:0] != 3'd0};
  assign beats_ptr1 = {1'b0, config_len1[15:3]} + 14'd1;

  assign is_payload = head_kind == KIND_PAYLOAD;
  assign is_ptr0 = head_kind == KIND_PTR0;
  assign is_crd1 = head_kind == KIND_CRD1;
  assign is_ptr1 = head_kind == KIND_PTR1;

  assign zero_payload = left_payload == 10'd0;
  assign zero_ptr0 = left_ptr0 == 14'd0;
  assign zero_crd1 = left_crd1 == 14'd0;
  assign zero_ptr1 = left_ptr1 == 14'd0;
  assign one_payload = left_payload == 10'd1;
  assign one_ptr0 = left_ptr0 == 14'd1;
  assign one_crd1 = left_crd1 == 14'd1;
  assign one_ptr1 = left_ptr1 == 14'd1;

  assign array_open = (is_payload & !zero_payload) | (is_ptr0 & !zero_ptr0) | (is_crd1 & !zero_crd1) | (is_ptr1 & !zero_ptr1);
  assign others_done = (zero_payload | is_payload) & (zero_ptr0 | is_ptr0) & (zero_crd1 | is_crd1) & (zero_ptr1 | is_ptr1);
  assign beat_final = others_done & ((is_payload & one_payload) | (is_ptr0 & one_ptr0) | (is_crd1 & one_crd1) | (is_ptr1 & one_ptr1));

  // a kind outside the arrays, a beat past its array's end or tlast before the final beat
  assign beat_bad = !array_open | (head_last & !beat_final);

  // tile state
  assign out_free = !beat_valid | beat_ready;
  assign start_bad = head_kind != KIND_CONFIG | config_bad;

  always_comb begin
    take = 1'b0;
    send = 1'b0;
    send_kind = KIND_MARK;
    send_error = 2'b00;
    state_next = state;
    case (state)
      STATE_IDLE: begin
        take = head_valid & !hold & out_free;
        send = take;
        send_kind = KIND_CONFIG;
        send_error = head_kind != KIND_CONFIG ? 2'b10 : {1'b0, config_bad};
        if (take)
          state_next = head_last ? STATE_CLOSED : (start_bad ? STATE_DISCARD : STATE_OPEN);
      end
      STATE_OPEN: begin
        take = head_valid & out_free;
        send = take;
        send_kind = beat_bad ? KIND_MARK : head_kind;
        send_error = beat_bad ? 2'b10 : 2'b00;
        if (take)
          state_next = head_last ? STATE_CLOSED : (beat_bad ? STATE_DISCARD : STATE_OPEN);
      end
      STATE_DISCARD: begin
        take = head_valid & (!head_last | out_free);
        send = take & head_last;
        if (take & head_last)
          state_next = STATE_CLOSED;
      end
      default: begin
        if (tile_done)
          state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      busy <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      state <= state_next;
      busy <= state_next != STATE_IDLE;
      if (send)
        beat_valid <= 1'b1;
      else if (beat_ready)
        beat_valid <= 1'b0;
    end
  end

  sfc_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_kind <= send_kind;
    beat_error <= send_error;
    beat_last <= head_last;
    beat_data <= head_data;
  end

  // beat counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_payload <= 10'd0;
      left_ptr0 <= 14'd0;
      left_crd1 <= 14'd0;
      left_ptr1 <= 14'd0;
    end else if (state == STATE_IDLE) begin
      if (take & !start_bad) begin
        left_payload <= beats_payload;
        left_ptr0 <= config_ndims[1] ? beats_ptr0 : 14'd0;
        left_crd1 <= config_ndims == 2'd3 ? beats_crd1 : 14'd0;
        left_ptr1 <= config_ndims == 2'd3 ? beats_ptr1 : 14'd0;
      end
    end else if (take & state == STATE_OPEN & !beat_bad) begin
      if (is_payload)
        left_payload <= left_payload - 10'd1;
      if (is_ptr0)
        left_ptr0 <= left_ptr0 - 14'd1;
      if (is_crd1)
        left_crd1 <= left_crd1 - 14'd1;
      if (is_ptr1)
        left_ptr1 <= left_ptr1 - 14'd1;
    end
  end

endmodule
