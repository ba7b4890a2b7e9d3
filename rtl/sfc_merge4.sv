module sfc_merge4 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   lane_valid,
  output logic [3:0]   lane_ready,
  input  logic [255:0] lane_data,
  input  logic [3:0]   lane_last,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic         out_last,
  output logic         first_head
);

  localparam int DEPTH = 7;

  logic [3:0]  head_valid;
  logic [3:0]  head_last;
  logic [63:0] head_data [4];
  logic [3:0][DEPTH-1:0][64:0] store;
  logic [2:0]  store_count [4];
  logic [2:0]  read_index [4];
  logic [2:0]  write_index [4];
  logic        started;

  logic [3:0]  push;
  logic [3:0]  pop;
  logic [3:0]  head_free;
  logic [3:0]  head_from_store;
  logic [3:0]  head_from_link;
  logic [3:0]  store_push;
  logic [3:0]  head_valid_next;
  logic [2:0]  store_count_next [4];

  logic        beat01;
  logic        beat02;
  logic        beat03;
  logic        beat12;
  logic        beat13;
  logic        beat23;
  logic [3:0]  win;
  logic        all_present;
  logic        all_last;
  logic        advance;
  logic [63:0] win_data;
  logic        out_clk;

  // pairwise order, a last marker ranks above every key and ties go to the lower lane
  assign beat01 = ~head_last[0] & (head_last[1] | (head_data[0][63:16] <= head_data[1][63:16]));
  assign beat02 = ~head_last[0] & (head_last[2] | (head_data[0][63:16] <= head_data[2][63:16]));
  assign beat03 = ~head_last[0] & (head_last[3] | (head_data[0][63:16] <= head_data[3][63:16]));
  assign beat12 = ~head_last[1] & (head_last[2] | (head_data[1][63:16] <= head_data[2][63:16]));
  assign beat13 = ~head_last[1] & (head_last[3] | (head_data[1][63:16] <= head_data[3][63:16]));
  assign beat23 = ~head_last[2] & (head_last[3] | (head_data[2][63:16] <= head_data[3][63:16]));

  assign win[0] = beat01 & beat02 & beat03;
  assign win[1] = ~beat01 & beat12 & beat13;
  assign win[2] = ~beat02 & ~beat12 & beat23;
  assign win[3] = ~beat03 & ~beat13 & ~beat23;

  // select
  assign all_present = &head_valid;
  assign all_last = &head_last;
  assign advance = all_present & (out_ready | ~out_valid);
  assign first_head = advance & ~all_last & ~started;

  always_comb begin
    if (!advance) begin
      pop = 4'b0000;
    end else if (all_last) begin
      pop = 4'b1111;
    end else begin
      pop = win;
    end
  end

  always_comb begin
    win_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      win_data = win_data | (head_data[lane] & {64{win[lane]}});
    end
  end

  // lane fifos
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      push[lane] = lane_valid[lane] & lane_ready[lane];
      head_free[lane] = ~head_valid[lane] | pop[lane];
      head_from_store[lane] = head_free[lane] & (store_count[lane] != 3'd0);
      head_from_link[lane] = head_free[lane] & (store_count[lane] == 3'd0) & push[lane];
      store_push[lane] = push[lane] & ~head_from_link[lane];
      head_valid_next[lane] = ~head_free[lane] | head_from_store[lane] | head_from_link[lane];
      store_count_next[lane] = store_count[lane] + {2'b00, store_push[lane]} - {2'b00, head_from_store[lane]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 4'b0000;
      lane_ready <= 4'b0000;
      for (int lane = 0; lane < 4; lane++) begin
        store_count[lane] <= 3'd0;
        read_index[lane] <= 3'd0;
        write_index[lane] <= 3'd0;
      end
    end else begin
      head_valid <= head_valid_next;
      for (int lane = 0; lane < 4; lane++) begin
        store_count[lane] <= store_count_next[lane];
        lane_ready[lane] <= ~(head_valid_next[lane] & (store_count_next[lane] == 3'(DEPTH)));
        // The wraps are subtractions, because synthesis folded a wrap to zero into the reset and left
        // the flop reading its own output, which stays unknown through the reset in gate simulation.
        if (head_from_store[lane]) begin
          read_index[lane] <= read_index[lane] + 3'd1 - ((read_index[lane] == 3'(DEPTH - 1)) ? 3'(DEPTH) : 3'd0);
        end
        if (store_push[lane]) begin
          write_index[lane] <= write_index[lane] + 3'd1 - ((write_index[lane] == 3'(DEPTH - 1)) ? 3'(DEPTH) : 3'd0);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (head_from_store[lane]) begin
        head_last[lane] <= store[lane][read_index[lane]][64];
        head_data[lane] <= store[lane][read_index[lane]][63:0];
      end else if (head_from_link[lane]) begin
        head_last[lane] <= lane_last[lane];
        head_data[lane] <= lane_data[64*lane +: 64];
      end
    end
  end

  // fifo entries
  // An entry is gated on the push and the write index alone, so it is also written when the beat goes
  // straight to the head. The store is empty then, so the slot holds nothing and is written again first.
  for (genvar lane = 0; lane < 4; lane++) begin : g_fifo
    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
      logic entry_clk;

      sfc_clock_gate u_gate (
        .clk       (clk),
        .enable    (push[lane] & (write_index[lane] == 3'(slot))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        store[lane][slot] <= {lane_last[lane], lane_data[64*lane +: 64]};
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      started <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
      if (advance) begin
        started <= ~all_last;
      end
    end
  end

  sfc_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_last <= all_last;
    out_data <= win_data;
  end

endmodule
