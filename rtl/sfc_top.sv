module sfc_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic [2:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic [7:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic         jtag_tck,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  output logic         jtag_tdo_en,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic         reset_synced_n;
  logic         core_rst_n;
  logic         port_open;

  logic         front_ready;
  logic         front_busy;
  logic         bist_hold;
  logic         tile_done;
  logic         beat_valid;
  logic         beat_ready;
  logic [2:0]   beat_kind;
  logic [1:0]   beat_error;
  logic         beat_last;
  logic [127:0] beat_data;

  logic [3:0]   dec_valid;
  logic [3:0]   dec_ready;
  logic [255:0] dec_data;
  logic [3:0]   dec_last;
  logic [1:0]   tile_ndims;
  logic [2:0]   tile_error;

  logic [3:0]   lane_in_valid;
  logic [3:0]   lane_in_ready;
  logic [255:0] lane_in_data;
  logic [3:0]   lane_in_last;
  logic [3:0]   lane_out_valid;
  logic [3:0]   lane_out_ready;
  logic [255:0] lane_out_data;
  logic [3:0]   lane_out_last;
  logic [3:0]   lane_bist_req;
  logic [15:0]  lane_bist_sel;
  logic [3:0]   lane_bist_done;
  logic [15:0]  lane_bist_fail;
  logic [15:0]  lane_scan_out;

  logic [3:0]   mrg_valid;
  logic [3:0]   mrg_ready;
  logic [255:0] mrg_data;
  logic [3:0]   mrg_last;

  logic         entry_valid;
  logic         entry_ready;
  logic [63:0]  entry_data;
  logic         entry_last;
  logic         first_head;

  logic         out_beat_valid;
  logic [127:0] out_beat_data;
  logic [2:0]   out_beat_kind;
  logic         out_beat_room;
  logic         out_valid;
  logic         out_ready;

  logic [1:0]   cnt_ce;
  logic [1:0]   cnt_we;
  logic [15:0]  cnt_addr;
  logic [63:0]  cnt_wd;
  logic [63:0]  cnt_rd;
  logic         stg_ce;
  logic         stg_we;
  logic [7:0]   stg_addr;
  logic [127:0] stg_wd;
  logic [127:0] stg_rd;

  logic         tap_req;
  logic [19:0]  tap_select;
  logic         bist_done;
  logic         bist_run_lost;
  logic [19:0]  bist_fail;
  logic         bist_en;
  logic [3:0]   bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [63:0]  bist_wd;

  // core reset
  // both edges of rst_n are synchronized; the ports close from a flop in the
  // same cycle as the registered reset leaves for the units, so the logic
  // behind a port is never in reset while the port is open
  sfc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (reset_synced_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= reset_synced_n;
  end

  always_ff @(posedge clk) begin
    port_open <= reset_synced_n & core_rst_n;
  end

  assign s_axis_tready = front_ready & port_open;
  assign m_axis_tvalid = out_valid & port_open;
  assign out_ready = m_axis_tready & port_open;

  // read side
  sfc_front u_front (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid & port_open),
    .s_axis_tready (front_ready),
    .hold          (bist_hold),
    .busy          (front_busy),
    .tile_done     (tile_done),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_kind     (beat_kind),
    .beat_error    (beat_error),
    .beat_last     (beat_last),
    .beat_data     (beat_data)
  );

  sfc_decoder u_decoder (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_kind  (beat_kind),
    .beat_error (beat_error),
    .beat_last  (beat_last),
    .beat_data  (beat_data),
    .lane_valid (dec_valid),
    .lane_ready (dec_ready),
    .lane_data  (dec_data),
    .lane_last  (dec_last),
    .tile_ndims (tile_ndims),
    .tile_error (tile_error)
  );

  // lanes with a register slice on each side of every lane bus
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_link
    sfc_slice #(.WIDTH(65)) u_in_slice (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (dec_valid[lane]),
      .in_ready  (dec_ready[lane]),
      .in_data   ({dec_last[lane], dec_data[64*lane +: 64]}),
      .out_valid (lane_in_valid[lane]),
      .out_ready (lane_in_ready[lane]),
      .out_data  ({lane_in_last[lane], lane_in_data[64*lane +: 64]})
    );

    sfc_slice #(.WIDTH(65)) u_out_slice (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (lane_out_valid[lane]),
      .in_ready  (lane_out_ready[lane]),
      .in_data   ({lane_out_last[lane], lane_out_data[64*lane +: 64]}),
      .out_valid (mrg_valid[lane]),
      .out_ready (mrg_ready[lane]),
      .out_data  ({mrg_last[lane], mrg_data[64*lane +: 64]})
    );
  end

  sfc_lane u_lane0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (lane_in_valid[0]),
    .in_ready  (lane_in_ready[0]),
    .in_data   (lane_in_data[63:0]),
    .in_last   (lane_in_last[0]),
    .out_valid (lane_out_valid[0]),
    .out_ready (lane_out_ready[0]),
    .out_data  (lane_out_data[63:0]),
    .out_last  (lane_out_last[0]),
    .bist_req  (lane_bist_req[0]),
    .bist_sel  (lane_bist_sel[3:0]),
    .bist_done (lane_bist_done[0]),
    .bist_fail (lane_bist_fail[3:0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (lane_scan_out[3:0])
  );

  sfc_lane u_lane1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (lane_in_valid[1]),
    .in_ready  (lane_in_ready[1]),
    .in_data   (lane_in_data[127:64]),
    .in_last   (lane_in_last[1]),
    .out_valid (lane_out_valid[1]),
    .out_ready (lane_out_ready[1]),
    .out_data  (lane_out_data[127:64]),
    .out_last  (lane_out_last[1]),
    .bist_req  (lane_bist_req[1]),
    .bist_sel  (lane_bist_sel[7:4]),
    .bist_done (lane_bist_done[1]),
    .bist_fail (lane_bist_fail[7:4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (lane_scan_out[7:4])
  );

  sfc_lane u_lane2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (lane_in_valid[2]),
    .in_ready  (lane_in_ready[2]),
    .in_data   (lane_in_data[191:128]),
    .in_last   (lane_in_last[2]),
    .out_valid (lane_out_valid[2]),
    .out_ready (lane_out_ready[2]),
    .out_data  (lane_out_data[191:128]),
    .out_last  (lane_out_last[2]),
    .bist_req  (lane_bist_req[2]),
    .bist_sel  (lane_bist_sel[11:8]),
    .bist_done (lane_bist_done[2]),
    .bist_fail (lane_bist_fail[11:8]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (lane_scan_out[11:8])
  );

  sfc_lane u_lane3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (lane_in_valid[3]),
    .in_ready  (lane_in_ready[3]),
    .in_data   (lane_in_data[255:192]),
    .in_last   (lane_in_last[3]),
    .out_valid (lane_out_valid[3]),
    .out_ready (lane_out_ready[3]),
    .out_data  (lane_out_data[255:192]),
    .out_last  (lane_out_last[3]),
    .bist_req  (lane_bist_req[3]),
    .bist_sel  (lane_bist_sel[15:12]),
    .bist_done (lane_bist_done[3]),
    .bist_fail (lane_bist_fail[15:12]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (lane_scan_out[15:12])
  );

  // write side
  sfc_merge4 u_merge4 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .lane_valid (mrg_valid),
    .lane_ready (mrg_ready),
    .lane_data  (mrg_data),
    .lane_last  (mrg_last),
    .out_valid  (entry_valid),
    .out_ready  (entry_ready),
    .out_data   (entry_data),
    .out_last   (entry_last),
    .first_head (first_head)
  );

  sfc_recompress u_recompress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .tile_ndims  (tile_ndims),
    .tile_error  (tile_error),
    .entry_valid (entry_valid),
    .entry_ready (entry_ready),
    .entry_data  (entry_data),
    .entry_last  (entry_last),
    .cnt_ce      (cnt_ce),
    .cnt_we      (cnt_we),
    .cnt_addr    (cnt_addr),
    .cnt_wd      (cnt_wd),
    .cnt_rd      (cnt_rd),
    .beat_valid  (out_beat_valid),
    .beat_data   (out_beat_data),
    .beat_kind   (out_beat_kind),
    .beat_room   (out_beat_room)
  );

  sfc_outbuf u_outbuf (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .beat_valid    (out_beat_valid),
    .beat_data     (out_beat_data),
    .beat_kind     (out_beat_kind),
    .beat_room     (out_beat_room),
    .stg_ce        (stg_ce),
    .stg_we        (stg_we),
    .stg_addr      (stg_addr),
    .stg_wd        (stg_wd),
    .stg_rd        (stg_rd),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (out_valid),
    .m_axis_tready (out_ready),
    .tile_done     (tile_done)
  );

  // top memories
  sfc_sram_256x32 u_cnt0 (
    .clk       (clk),
    .ce        (cnt_ce[0]),
    .we        (cnt_we[0]),
    .addr      (cnt_addr[7:0]),
    .wd        (cnt_wd[31:0]),
    .rd        (cnt_rd[31:0]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce[0]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wd   (bist_wd[31:0])
  );

  sfc_sram_256x32 u_cnt1 (
    .clk       (clk),
    .ce        (cnt_ce[1]),
    .we        (cnt_we[1]),
    .addr      (cnt_addr[15:8]),
    .wd        (cnt_wd[63:32]),
    .rd        (cnt_rd[63:32]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce[1]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wd   (bist_wd[31:0])
  );

  sfc_sram_256x64 u_stg0 (
    .clk       (clk),
    .ce        (stg_ce),
    .we        (stg_we),
    .addr      (stg_addr),
    .wd        (stg_wd[63:0]),
    .rd        (stg_rd[63:0]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce[2]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wd   (bist_wd)
  );

  sfc_sram_256x64 u_stg1 (
    .clk       (clk),
    .ce        (stg_ce),
    .we        (stg_we),
    .addr      (stg_addr),
    .wd        (stg_wd[127:64]),
    .rd        (stg_rd[127:64]),
    .bist_en   (bist_en),
    .bist_ce   (bist_ce[3]),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wd   (bist_wd)
  );

  // test
  sfc_tap u_tap (
    .jtag_tck      (jtag_tck),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .jtag_tdo_en   (jtag_tdo_en),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .bist_req      (tap_req),
    .bist_select   (tap_select),
    .bist_done     (bist_done),
    .bist_run_lost (bist_run_lost),
    .bist_fail     (bist_fail)
  );

  sfc_bist_ctrl u_bist_ctrl (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .tap_req    (tap_req),
    .tap_select (tap_select),
    .done       (bist_done),
    .lost       (bist_run_lost),
    .fail       (bist_fail),
    .hold       (bist_hold),
    .busy       (front_busy),
    .lane_req   (lane_bist_req),
    .lane_sel   (lane_bist_sel),
    .lane_done  (lane_bist_done),
    .lane_fail  (lane_bist_fail),
    .mem_en     (bist_en),
    .mem_ce     (bist_ce),
    .mem_we     (bist_we),
    .mem_addr   (bist_addr),
    .mem_wd     (bist_wd),
    .cnt_rd     (cnt_rd),
    .stg_rd     (stg_rd)
  );

  // scan chains are stitched on the placed database; until then the ports
  // carry the constant that the gate by scan_en gives in mission mode
  assign scan_out = 16'd0;

  // head latency
  // the beat with the tile's first entry must be valid on the write stream
  // within 10 cycles of the cycle in which every lane has presented a head or
  // its end marker; a cycle without m_axis_tready or with the port closed by a
  // core reset ends the check, since the budget holds only while the beat can leave
  logic [3:0] lane_presented;
  logic [3:0] lane_entry_seen;
  logic       head_timing;
  logic [4:0] head_age;
  logic       all_presented;
  logic       payload_out;

  assign all_presented = &(lane_presented | lane_out_valid);
  assign payload_out = m_axis_tvalid & (m_axis_tuser[2:0] == 3'd1);

  always_ff @(posedge clk) begin
    if (!core_rst_n || tile_done) begin
      lane_presented <= 4'd0;
    end else begin
      lane_presented <= lane_presented | lane_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || tile_done) begin
      lane_entry_seen <= 4'd0;
    end else begin
      lane_entry_seen <= lane_entry_seen | (lane_out_valid & ~lane_out_last);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || !port_open || tile_done || payload_out || !m_axis_tready) begin
      head_timing <= 1'b0;
    end else if (all_presented && (lane_presented != 4'hf) && |(lane_entry_seen | (lane_out_valid & ~lane_out_last))) begin
      head_timing <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_timing) begin
      head_age <= 5'd1;
    end else begin
      head_age <= head_age + 5'd1;
    end
  end

  // The check waits for the first core reset, since the flops above start in any state.
  logic head_check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_check_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_check_armed && port_open && head_timing && !payload_out) begin
      assert (head_age < 5'd10) else $error("head latency: first payload beat not out within 10 cycles");
    end
  end

endmodule
