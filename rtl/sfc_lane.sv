module sfc_lane #(
  parameter int SORT_BLOCK = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  input  logic        bist_req,
  input  logic [3:0]  bist_sel,
  output logic        bist_done,
  output logic [3:0]  bist_fail,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam logic [1:0] LOAD = 2'd0;
  localparam logic [1:0] SORT = 2'd1;
  localparam logic [1:0] MERGE = 2'd2;

  logic        lane_rst_n;
  logic        bist_req_q;
  logic [3:0]  bist_sel_q;
  logic        bist_active;
  logic        bist_done_raw;
  logic [3:0]  bist_fail_raw;
  logic [3:0]  bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic [63:0] bist_wd;

  logic [1:0]  state;
  logic [1:0]  state_next;
  logic        started;
  logic        started_next;
  logic        lane_idle;

  // scan chains are stitched after synthesis
  assign scan_out = 4'b0000;

  // port registers
  logic        take;
  logic [63:0] take_data;
  logic        take_last;
  logic        hold_valid;
  logic [63:0] hold_data;
  logic        hold_last;

  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
    bist_req_q <= bist_req;
    bist_sel_q <= bist_sel;
    bist_done <= bist_done_raw;
    bist_fail <= bist_fail_raw;
    take_data <= in_data;
    take_last <= in_last;
  end

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      take <= 1'b0;
    end else begin
      take <= in_valid & in_ready;
    end
  end

  // input
  // in_ready is a flop, so one transfer can still arrive in the cycle after the tile end is seen.
  // The hold register keeps it for the next tile.
  logic        loading;
  logic        item_valid;
  logic [63:0] item_data;
  logic        item_last;
  logic        entry_valid;
  logic        tile_end;
  logic        hold_load;
  logic        hold_clk;

  assign loading = (state == LOAD) & ~bist_active;
  assign item_valid = hold_valid | take;
  assign item_data = hold_valid ? hold_data : take_data;
  assign item_last = hold_valid ? hold_last : take_last;
  assign entry_valid = loading & item_valid & ~item_last;
  assign tile_end = loading & item_valid & item_last;
  assign hold_load = take & ~loading;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      hold_valid <= 1'b0;
    end else if (hold_load) begin
      hold_valid <= 1'b1;
    end else if (loading) begin
      hold_valid <= 1'b0;
    end
  end

  sfc_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= take_data;
    hold_last <= take_last;
  end

  // block sorter
  logic        sorted_valid;
  logic [8:0]  sorted_addr;
  logic [63:0] sorted_data;
  logic        sorted_done;
  logic [9:0]  sorted_count;

  sfc_block_sorter #(
    .SORT_BLOCK (SORT_BLOCK)
  ) u_sorter (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .scan_en   (scan_en),
    .in_valid  (entry_valid),
    .in_data   (item_data),
    .in_last   (tile_end),
    .out_valid (sorted_valid),
    .out_addr  (sorted_addr),
    .out_data  (sorted_data),
    .done      (sorted_done),
    .count     (sorted_count)
  );

  // merge passes
  logic         merge_start;
  logic [9:0]   merge_count;
  logic         merge_space;
  logic         take_a;
  logic         read_a_en;
  logic [8:0]   read_a_addr;
  logic         read_b_en;
  logic [8:0]   read_b_addr;
  logic         read_pair;
  logic [255:0] mem_rd;
  logic         merged_valid;
  logic         merged_last;
  logic [63:0]  merged_data;
  logic [8:0]   merged_addr;
  logic         merged_pair;
  logic         merged_final;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      merge_start <= 1'b0;
    end else begin
      merge_start <= sorted_done;
    end
    merge_count <= sorted_count;
  end

  sfc_run_merge #(
    .SORT_BLOCK (SORT_BLOCK)
  ) u_merge (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .scan_en     (scan_en),
    .start       (merge_start),
    .count       (merge_count),
    .out_space   (merge_space),
    .take_a      (take_a),
    .read_a_en   (read_a_en),
    .read_a_addr (read_a_addr),
    .read_b_en   (read_b_en),
    .read_b_addr (read_b_addr),
    .read_pair   (read_pair),
    .mem_rd      (mem_rd),
    .out_valid   (merged_valid),
    .out_last    (merged_last),
    .out_data    (merged_data),
    .out_addr    (merged_addr),
    .out_pair    (merged_pair),
    .out_final   (merged_final)
  );

  // run store
  // Pair 0 is u_ram0 and u_ram1, pair 1 is u_ram2 and u_ram3. Address bit 8 picks the macro of a pair.
  logic        merging;
  logic        write_en;
  logic        write_pair;
  logic [8:0]  write_addr;
  logic [63:0] write_data;

  assign merging = state == MERGE;
  assign write_en = merging ? merged_valid & ~merged_final : sorted_valid;
  assign write_pair = merging & merged_pair;
  assign write_addr = merging ? merged_addr : sorted_addr;
  assign write_data = merging ? merged_data : sorted_data;

  for (genvar macro = 0; macro < 4; macro++) begin : g_ram
    logic       write_hit;
    logic       read_hit_a;
    logic       read_hit_b;
    logic       ram_ce;
    logic [7:0] ram_addr;

    assign write_hit = write_en & (write_pair == macro[1]) & (write_addr[8] == macro[0]);
    assign read_hit_a = read_a_en & (read_pair == macro[1]) & (read_a_addr[8] == macro[0]);
    assign read_hit_b = read_b_en & (read_pair == macro[1]) & (read_b_addr[8] == macro[0]);
    assign ram_ce = write_hit | (take_a ? read_hit_a : read_hit_b);
    assign ram_addr = write_hit ? write_addr[7:0] : (take_a ? read_a_addr[7:0] : read_b_addr[7:0]);
  end

  sfc_sram_256x64 u_ram0 (
    .clk       (clk),
    .ce        (g_ram[0].ram_ce),
    .we        (g_ram[0].write_hit),
    .addr      (g_ram[0].ram_addr),
    .wd        (write_data),
    .rd        (mem_rd[63:0]),
    .bist_en   (bist_active),
    .bist_ce   (bist_ce[0]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wd   (bist_wd)
  );

  sfc_sram_256x64 u_ram1 (
    .clk       (clk),
    .ce        (g_ram[1].ram_ce),
    .we        (g_ram[1].write_hit),
    .addr      (g_ram[1].ram_addr),
    .wd        (write_data),
    .rd        (mem_rd[127:64]),
    .bist_en   (bist_active),
    .bist_ce   (bist_ce[1]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wd   (bist_wd)
  );

  sfc_sram_256x64 u_ram2 (
    .clk       (clk),
    .ce        (g_ram[2].ram_ce),
    .we        (g_ram[2].write_hit),
    .addr      (g_ram[2].ram_addr),
    .wd        (write_data),
    .rd        (mem_rd[191:128]),
    .bist_en   (bist_active),
    .bist_ce   (bist_ce[2]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wd   (bist_wd)
  );

  sfc_sram_256x64 u_ram3 (
    .clk       (clk),
    .ce        (g_ram[3].ram_ce),
    .we        (g_ram[3].write_hit),
    .addr      (g_ram[3].ram_addr),
    .wd        (write_data),
    .rd        (mem_rd[255:192]),
    .bist_en   (bist_active),
    .bist_ce   (bist_ce[3]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wd   (bist_wd)
  );

  // memory test
  sfc_bist_march #(
    .MACROS (4),
    .WIDTH  (64)
  ) u_bist (
    .clk      (clk),
    .rst_n    (lane_rst_n),
    .req      (bist_req_q),
    .sel      (bist_sel_q),
    .idle     (lane_idle),
    .active   (bist_active),
    .done     (bist_done_raw),
    .fail     (bist_fail_raw),
    .mem_ce   (bist_ce),
    .mem_we   (bist_we),
    .mem_addr (bist_addr),
    .mem_wd   (bist_wd),
    .mem_rd   (mem_rd),
    .scan_en  (scan_en)
  );

  // output queue
  // out_ready only selects between two next states prepared from flops, one for a transfer and one
  // without. The merge stops while the queue and its own output register hold three entries, so a
  // push always finds a free slot.
  logic [2:0]  queue_valid;
  logic [2:0]  queue_last;
  logic [63:0] queue_data [3];
  logic        push;
  logic [2:0]  held_valid;
  logic [2:0]  held_last;
  logic [63:0] held_data [3];
  logic [2:0]  moved_valid;
  logic [2:0]  moved_last;
  logic [63:0] moved_data [3];
  logic        last_pop;
  logic        presenting;
  logic        present_now;
  logic        out_take;

  assign push = merged_valid & merged_final;
  assign merge_space = ~queue_valid[2] & ~(queue_valid[1] & push);

  // the first entry of a tile waits until the queue is full or holds the end marker, so that the
  // lane can then follow it at one entry a cycle and the 4-way merge never waits for a second head
  assign present_now = presenting | queue_valid[2] | (|(queue_valid & queue_last));
  assign out_take = out_ready & present_now;
  // valid falls with the registered reset, so that no entry of a lost tile moves at the first edge after it
  assign out_valid = queue_valid[0] & present_now & lane_rst_n;
  assign out_last = queue_last[0];
  assign out_data = queue_data[0];

  always_comb begin
    held_valid[0] = queue_valid[0] | push;
    held_valid[1] = queue_valid[1] | (push & queue_valid[0]);
    held_valid[2] = queue_valid[2] | (push & queue_valid[1]);
    moved_valid[0] = queue_valid[1] | push;
    moved_valid[1] = queue_valid[2] | (push & queue_valid[1]);
    moved_valid[2] = push & queue_valid[2];
    for (int slot = 0; slot < 3; slot++) begin
      if (queue_valid[slot]) begin
        held_data[slot] = queue_data[slot];
        held_last[slot] = queue_last[slot];
      end else begin
        held_data[slot] = merged_data;
        held_last[slot] = merged_last;
      end
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (queue_valid[slot+1]) begin
        moved_data[slot] = queue_data[slot+1];
        moved_last[slot] = queue_last[slot+1];
      end else begin
        moved_data[slot] = merged_data;
        moved_last[slot] = merged_last;
      end
    end
    moved_data[2] = merged_data;
    moved_last[2] = merged_last;

    // an empty queue has nothing to move
    if (!queue_valid[0]) begin
      moved_valid = held_valid;
      moved_data = held_data;
      moved_last = held_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      queue_valid <= 3'b000;
    end else if (out_take) begin
      queue_valid <= moved_valid;
    end else begin
      queue_valid <= held_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      presenting <= 1'b0;
    end else if (out_take & queue_valid[0] & queue_last[0]) begin
      presenting <= 1'b0;
    end else if (out_valid) begin
      presenting <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_take) begin
      queue_data <= moved_data;
      queue_last <= moved_last;
    end else begin
      queue_data <= held_data;
      queue_last <= held_last;
    end
  end

  // tile state
  assign started_next = (started | entry_valid) & ~tile_end;
  assign lane_idle = (state == LOAD) & ~started & ~item_valid & ~in_ready;

  always_comb begin
    state_next = state;
    case (state)
      LOAD: begin
        if (tile_end) begin
          state_next = SORT;
        end
      end
      SORT: begin
        if (sorted_done) begin
          state_next = MERGE;
        end
      end
      default: begin
        if (last_pop) begin
          state_next = LOAD;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      state <= LOAD;
      started <= 1'b0;
      last_pop <= 1'b0;
    end else begin
      state <= state_next;
      started <= started_next;
      last_pop <= out_take & queue_valid[0] & queue_last[0];
    end
  end

  // The input closes at the first edge that samples rst_n low, a cycle before the registered reset
  // acts, so that no entry moves at an edge at which the logic behind it is in reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !lane_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      // a BIST request closes the input between tiles so that the lane can go idle
      in_ready <= (state_next == LOAD) & ~bist_active & ~tile_end & ~(bist_req_q & ~started_next);
    end
  end

endmodule
