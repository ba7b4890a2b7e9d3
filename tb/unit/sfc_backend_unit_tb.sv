module sfc_backend_unit_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #1 clk = ~clk;

  // lane edge, driven by the bench
  logic [3:0]   edge_valid;
  logic [3:0]   edge_ready;
  logic [255:0] edge_data;
  logic [3:0]   edge_last;

  // slice outputs into the merge
  logic [3:0]   lane_valid;
  logic [3:0]   lane_ready;
  logic [255:0] lane_data;
  logic [3:0]   lane_last;

  logic [1:0]   tile_ndims;
  logic [2:0]   tile_error;

  logic         merge_valid;
  logic         merge_ready;
  logic [63:0]  merge_data;
  logic         merge_last;
  logic         first_head;

  logic [1:0]   cnt_ce;
  logic [1:0]   cnt_we;
  logic [15:0]  cnt_addr;
  logic [63:0]  cnt_wd;
  logic [63:0]  cnt_rd;

  logic         beat_valid;
  logic [127:0] beat_data;
  logic [2:0]   beat_kind;
  logic         beat_room;

  logic         stg_ce;
  logic         stg_we;
  logic [7:0]   stg_addr;
  logic [127:0] stg_wd;
  logic [127:0] stg_rd;

  logic [127:0] m_axis_tdata;
  logic [7:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         tile_done;

  for (genvar lane = 0; lane < 4; lane++) begin : g_slice
    sfc_slice #(.WIDTH(65)) u_slice (
      .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
      .in_valid(edge_valid[lane]), .in_ready(edge_ready[lane]),
      .in_data({edge_last[lane], edge_data[64*lane +: 64]}),
      .out_valid(lane_valid[lane]), .out_ready(lane_ready[lane]),
      .out_data({lane_last[lane], lane_data[64*lane +: 64]}));
  end

  sfc_merge4 u_merge (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .lane_valid(lane_valid), .lane_ready(lane_ready), .lane_data(lane_data), .lane_last(lane_last),
    .out_valid(merge_valid), .out_ready(merge_ready), .out_data(merge_data), .out_last(merge_last),
    .first_head(first_head));

  sfc_recompress u_recompress (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .tile_ndims(tile_ndims), .tile_error(tile_error),
    .entry_valid(merge_valid), .entry_ready(merge_ready), .entry_data(merge_data), .entry_last(merge_last),
    .cnt_ce(cnt_ce), .cnt_we(cnt_we), .cnt_addr(cnt_addr), .cnt_wd(cnt_wd), .cnt_rd(cnt_rd),
    .beat_valid(beat_valid), .beat_data(beat_data), .beat_kind(beat_kind), .beat_room(beat_room));

  sfc_outbuf u_outbuf (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .beat_valid(beat_valid), .beat_data(beat_data), .beat_kind(beat_kind), .beat_room(beat_room),
    .stg_ce(stg_ce), .stg_we(stg_we), .stg_addr(stg_addr), .stg_wd(stg_wd), .stg_rd(stg_rd),
    .m_axis_tdata(m_axis_tdata), .m_axis_tuser(m_axis_tuser), .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(m_axis_tready), .tile_done(tile_done));

  back_sram_model #(.WIDTH(32)) u_cnt0 (.clk(clk), .ce(cnt_ce[0]), .we(cnt_we[0]), .addr(cnt_addr[7:0]), .wd(cnt_wd[31:0]), .rd(cnt_rd[31:0]));
  back_sram_model #(.WIDTH(32)) u_cnt1 (.clk(clk), .ce(cnt_ce[1]), .we(cnt_we[1]), .addr(cnt_addr[15:8]), .wd(cnt_wd[63:32]), .rd(cnt_rd[63:32]));
  back_sram_model #(.WIDTH(64)) u_stg0 (.clk(clk), .ce(stg_ce), .we(stg_we), .addr(stg_addr), .wd(stg_wd[63:0]), .rd(stg_rd[63:0]));
  back_sram_model #(.WIDTH(64)) u_stg1 (.clk(clk), .ce(stg_ce), .we(stg_we), .addr(stg_addr), .wd(stg_wd[127:64]), .rd(stg_rd[127:64]));

  // bench state
  int          cycle = 0;
  int          errors = 0;
  logic [64:0] lane_queue [4][$];
  int          lane_gap = 0;
  int          ready_percent = 100;
  logic        sources_on = 1'b0;
  int          lane0_start = 0;
  int          max_fill = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // lane sources, valid held until the transfer
  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (edge_valid[lane] && edge_ready[lane]) begin
        void'(lane_queue[lane].pop_front());
        edge_valid[lane] <= 1'b0;
      end
      if (!edge_valid[lane] || edge_ready[lane]) begin
        if (sources_on && lane_queue[lane].size() > 0 && ($urandom_range(99) >= lane_gap) && (lane != 0 || cycle >= lane0_start)) begin
          logic [64:0] item;
          item = lane_queue[lane][0];
          edge_valid[lane] <= 1'b1;
          edge_last[lane] <= item[64];
          edge_data[64*lane +: 64] <= item[63:0];
        end
      end
    end
  end

  always @(posedge clk) begin
    m_axis_tready <= ($urandom_range(99) < ready_percent);
  end

  // stream capture and handshake rules
  logic [127:0] beats [$];
  logic [7:0]   users [$];
  logic         lasts [$];
  logic         held_valid = 1'b0;
  logic [127:0] held_data;
  logic [7:0]   held_user;
  logic         held_last;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && !(m_axis_tvalid && m_axis_tdata == held_data && m_axis_tuser == held_user && m_axis_tlast == held_last)) begin
        $display("ERROR %0d: write stream changed while waiting", cycle);
        errors++;
      end
      held_valid <= m_axis_tvalid && !m_axis_tready;
      held_data <= m_axis_tdata;
      held_user <= m_axis_tuser;
      held_last <= m_axis_tlast;
      if (m_axis_tvalid && m_axis_tready) begin
        beats.push_back(m_axis_tdata);
        users.push_back(m_axis_tuser);
        lasts.push_back(m_axis_tlast);
      end
    end
  end

  // internal checks
  always @(posedge clk) begin
    if (rst_n) begin
      if (u_outbuf.fill > max_fill) max_fill <= u_outbuf.fill;
      if (u_outbuf.fill > 256) begin
        $display("ERROR %0d: staging overflow", cycle);
        errors++;
      end
      if (u_outbuf.stage_write && u_outbuf.fill == 256) begin
        $display("ERROR %0d: staging write while full", cycle);
        errors++;
      end
      if (u_recompress.payload_valid && !u_recompress.payload_grant && u_recompress.is_entry && u_recompress.entries[1:0] == 3) begin
        $display("ERROR %0d: payload beat overwritten", cycle);
        errors++;
      end
      if (u_recompress.crd0_valid && !u_recompress.crd0_grant && u_recompress.open0 && u_recompress.count0[2:0] == 7) begin
        $display("ERROR %0d: crd0 beat overwritten", cycle);
        errors++;
      end
      if (u_recompress.crd1_valid && !u_recompress.crd1_grant && u_recompress.open1 && u_recompress.count1[2:0] == 7) begin
        $display("ERROR %0d: crd1 beat overwritten", cycle);
        errors++;
      end
      if (u_recompress.pointer_valid && !u_recompress.pointer_grant && u_recompress.capture_valid && (u_recompress.capture_odd || u_recompress.capture_final_word)) begin
        $display("ERROR %0d: pointer beat overwritten", cycle);
        errors++;
      end
      if (u_recompress.write0_valid && !u_recompress.write0_done && ((u_recompress.open0 && u_recompress.count0[0]) || u_recompress.close_fire)) begin
        $display("ERROR %0d: counter write lost", cycle);
        errors++;
      end
    end
  end

  // latency and cycle figures
  logic [3:0] presented;
  int         present_cycle;
  int         payload_cycle;
  int         first_head_cycle;
  int         end_cycle;
  int         done_cycle;
  logic       measuring = 1'b0;

  always @(posedge clk) begin
    if (measuring) begin
      logic [3:0] seen;
      seen = presented | edge_valid;
      presented <= seen;
      if (seen == 4'hF && present_cycle < 0) present_cycle <= cycle;
      if (first_head && first_head_cycle < 0) first_head_cycle <= cycle;
      if (m_axis_tvalid && m_axis_tuser[2:0] == 3'd1 && payload_cycle < 0) payload_cycle <= cycle;
      if (merge_valid && merge_ready && merge_last && end_cycle < 0) end_cycle <= cycle;
      if (tile_done && done_cycle < 0) done_cycle <= cycle;
    end
  end

  // reference computation
  function automatic logic [15:0] coord(logic [63:0] entry, int nd, int level);
    // level 0 outermost target coordinate
    if (nd == 3) return entry[63 - 16*level -: 16];
    if (nd == 2) return entry[47 - 16*level -: 16];
    return entry[31:16];
  endfunction

  int max_latency = 0;
  int max_head_to_stream = 0;
  int tiles_run = 0;

  task automatic run_tile(input int nd, input logic [63:0] entries [$], input logic [2:0] error_in, input bit timing);
    logic [63:0] sorted [$];
    logic [15:0] crd0 [$];
    logic [15:0] crd1 [$];
    int          ptr0 [$];
    int          ptr1 [$];
    int          n0;
    int          n1;
    bit          seg_error;
    int          payload_beats;
    int          crd0_beats;
    int          crd1_beats;
    int          ptr0_beats;
    int          ptr1_beats;
    logic [127:0] want [$];
    logic [2:0]  want_kind [$];
    logic [31:0] got_payload [$];
    logic [15:0] got_crd0 [$];
    logic [15:0] got_crd1 [$];
    logic [15:0] got_ptr0 [$];
    logic [15:0] got_ptr1 [$];
    int          phase;
    int          start_errors;
    logic [127:0] trailer;

    start_errors = errors;
    tiles_run++;

    // lane split and per-lane sort
    for (int lane = 0; lane < 4; lane++) lane_queue[lane] = {};
    for (int e = 0; e < entries.size(); e++) lane_queue[e % 4].push_back({1'b0, entries[e]});
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue[lane].sort() with (item[63:16]);
      lane_queue[lane].push_back({1'b1, 64'h0});
    end

    // expected arrays
    sorted = entries;
    sorted.sort() with (item[63:16]);
    n0 = 0;
    n1 = 0;
    seg_error = 0;
    for (int e = 0; e < sorted.size(); e++) begin
      bit new_outer;
      bit new_middle;
      bit opened_middle;
      new_outer = (nd >= 2) && (e == 0 || coord(sorted[e], nd, 0) != coord(sorted[e-1], nd, 0));
      new_middle = (nd == 3) && (e == 0 || sorted[e][63:32] != sorted[e-1][63:32]);
      opened_middle = 0;
      if (new_middle) begin
        if (n1 == 256) begin
          seg_error = 1;
        end else begin
          ptr1.push_back(e);
          crd1.push_back(coord(sorted[e], nd, 1));
          n1++;
          opened_middle = 1;
        end
      end
      if (new_outer) begin
        if (n0 == 256) begin
          seg_error = 1;
        end else begin
          ptr0.push_back(nd == 3 ? n1 - (opened_middle ? 1 : 0) : e);
          crd0.push_back(coord(sorted[e], nd, 0));
          n0++;
        end
      end
    end
    if (nd >= 2) ptr0.push_back(nd == 3 ? n1 : sorted.size());
    if (nd == 3) ptr1.push_back(sorted.size());

    // run
    tile_ndims = nd[1:0];
    tile_error = error_in;
    beats = {};
    users = {};
    lasts = {};
    presented = 4'h0;
    present_cycle = -1;
    payload_cycle = -1;
    first_head_cycle = -1;
    end_cycle = -1;
    done_cycle = -1;
    measuring = 1'b1;
    @(posedge clk);
    sources_on = 1'b1;
    fork
      begin
        @(posedge clk iff tile_done);
      end
      begin
        repeat (200000) @(posedge clk);
        $display("ERROR tile %0d: time-out", tiles_run);
        errors++;
      end
    join_any
    disable fork;
    sources_on = 1'b0;
    repeat (3) @(posedge clk);
    measuring = 1'b0;

    // framing
    phase = 0;
    for (int b = 0; b < beats.size(); b++) begin
      int kind;
      kind = users[b][2:0];
      if (users[b][3] !== 1'b0 || (kind != 6 && users[b][7:4] != 4'h0)) begin
        $display("ERROR tile %0d beat %0d: tuser %h", tiles_run, b, users[b]);
        errors++;
      end
      if (lasts[b] != (kind == 6)) begin
        $display("ERROR tile %0d beat %0d: tlast", tiles_run, b);
        errors++;
      end
      case (kind)
        1, 2, 3: begin
          if (phase > 0) begin
            $display("ERROR tile %0d beat %0d: kind %0d after pointers", tiles_run, b, kind);
            errors++;
          end
          if (kind == 1) for (int s = 0; s < 4; s++) got_payload.push_back(beats[b][32*s +: 32]);
          if (kind == 2) for (int s = 0; s < 8; s++) got_crd0.push_back(beats[b][16*s +: 16]);
          if (kind == 3) for (int s = 0; s < 8; s++) got_crd1.push_back(beats[b][16*s +: 16]);
        end
        4: begin
          if (phase > 1) begin
            $display("ERROR tile %0d beat %0d: ptr0 after ptr1", tiles_run, b);
            errors++;
          end
          phase = 1;
          for (int s = 0; s < 8; s++) got_ptr0.push_back(beats[b][16*s +: 16]);
        end
        5: begin
          phase = 2;
          for (int s = 0; s < 8; s++) got_ptr1.push_back(beats[b][16*s +: 16]);
        end
        6: begin
          if (b != beats.size() - 1) begin
            $display("ERROR tile %0d: trailer not last", tiles_run);
            errors++;
          end
          trailer = beats[b];
        end
        default: begin
          $display("ERROR tile %0d beat %0d: kind %0d", tiles_run, b, kind);
          errors++;
        end
      endcase
    end

    payload_beats = (sorted.size() + 3) / 4;
    crd0_beats = (n0 + 7) / 8;
    crd1_beats = (n1 + 7) / 8;
    ptr0_beats = (nd >= 2) ? (n0 + 8) / 8 : 0;
    ptr1_beats = (nd == 3) ? (n1 + 8) / 8 : 0;
    if (got_payload.size() != 4 * payload_beats || got_crd0.size() != 8 * crd0_beats || got_crd1.size() != 8 * crd1_beats
        || got_ptr0.size() != 8 * ptr0_beats || got_ptr1.size() != 8 * ptr1_beats) begin
      $display("ERROR tile %0d: beat counts payload %0d crd0 %0d crd1 %0d ptr0 %0d ptr1 %0d", tiles_run,
               got_payload.size() / 4, got_crd0.size() / 8, got_crd1.size() / 8, got_ptr0.size() / 8, got_ptr1.size() / 8);
      errors++;
    end
    if (trailer[11:0] != sorted.size() || trailer[24:16] != n0 || trailer[40:32] != n1
        || trailer[51:48] != {seg_error, error_in} || trailer[127:52] != 0 || trailer[47:41] != 0 || trailer[31:25] != 0 || trailer[15:12] != 0) begin
      $display("ERROR tile %0d: trailer %h, want entries %0d n0 %0d n1 %0d error %b", tiles_run, trailer, sorted.size(), n0, n1, {seg_error, error_in});
      errors++;
    end

    // arrays, exact when no error bit is set
    if (!seg_error && errors == start_errors) begin
      for (int i = 0; i < got_crd0.size(); i++) begin
        logic [15:0] value;
        value = (i < n0) ? crd0[i] : 16'h0;
        if (got_crd0[i] != value) begin
          $display("ERROR tile %0d: crd0[%0d] %0d want %0d", tiles_run, i, got_crd0[i], value);
          errors++;
          break;
        end
      end
      for (int i = 0; i < got_crd1.size(); i++) begin
        logic [15:0] value;
        value = (i < n1) ? crd1[i] : 16'h0;
        if (got_crd1[i] != value) begin
          $display("ERROR tile %0d: crd1[%0d] %0d want %0d", tiles_run, i, got_crd1[i], value);
          errors++;
          break;
        end
      end
      for (int i = 0; i < got_ptr0.size(); i++) begin
        int value;
        value = (i <= n0) ? ptr0[i] : 0;
        if (got_ptr0[i] != value) begin
          $display("ERROR tile %0d: ptr0[%0d] %0d want %0d", tiles_run, i, got_ptr0[i], value);
          errors++;
          break;
        end
      end
      for (int i = 0; i < got_ptr1.size(); i++) begin
        int value;
        value = (i <= n1) ? ptr1[i] : 0;
        if (got_ptr1[i] != value) begin
          $display("ERROR tile %0d: ptr1[%0d] %0d want %0d", tiles_run, i, got_ptr1[i], value);
          errors++;
          break;
        end
      end
      // payload: keys in order exactly, values as a multiset per key
      begin
        logic [63:0] rebuilt [$];
        logic [63:0] expect_sorted [$];
        int outer;
        int middle;
        outer = 0;
        middle = 0;
        for (int e = 0; e < got_payload.size(); e++) begin
          logic [63:0] entry;
          if (e >= sorted.size()) begin
            if (got_payload[e] != 0) begin
              $display("ERROR tile %0d: payload pad slot %0d not zero", tiles_run, e);
              errors++;
            end
            continue;
          end
          if (nd == 3) begin
            while (middle + 1 < ptr1.size() && e >= ptr1[middle + 1]) middle++;
            while (outer + 1 < ptr0.size() && middle >= ptr0[outer + 1]) outer++;
            entry = {crd0[outer], crd1[middle], got_payload[e]};
          end else if (nd == 2) begin
            while (outer + 1 < ptr0.size() && e >= ptr0[outer + 1]) outer++;
            entry = {16'h0, crd0[outer], got_payload[e]};
          end else begin
            entry = {32'h0, got_payload[e]};
          end
          if (entry[63:16] != sorted[e][63:16]) begin
            $display("ERROR tile %0d: entry %0d key %h want %h", tiles_run, e, entry[63:16], sorted[e][63:16]);
            errors++;
            break;
          end
          rebuilt.push_back(entry);
        end
        expect_sorted = sorted;
        rebuilt.sort();
        expect_sorted.sort();
        if (errors == start_errors) begin
          for (int e = 0; e < rebuilt.size(); e++) begin
            if (rebuilt[e] != expect_sorted[e]) begin
              $display("ERROR tile %0d: entry multiset differs at %0d", tiles_run, e);
              errors++;
              break;
            end
          end
        end
      end
    end

    if (timing) begin
      int latency;
      latency = payload_cycle - present_cycle;
      if (payload_cycle >= 0 && latency > max_latency) max_latency = latency;
      if (payload_cycle >= 0 && payload_cycle - first_head_cycle > max_head_to_stream) max_head_to_stream = payload_cycle - first_head_cycle;
    end
    $display("tile %0d nd %0d entries %0d n0 %0d n1 %0d error %b beats %0d: head latency %0d, entries %0d cycles, end to done %0d cycles%s",
             tiles_run, nd, sorted.size(), n0, n1, {seg_error, error_in}, beats.size(),
             (payload_cycle >= 0) ? payload_cycle - present_cycle : -1,
             (end_cycle >= 0 && first_head_cycle >= 0) ? end_cycle - first_head_cycle : -1,
             done_cycle - end_cycle, (errors == start_errors) ? "" : "  FAILED");
    repeat ($urandom_range(5)) @(posedge clk);
  endtask

  // tile generators
  function automatic logic [63:0] make_entry(int nd, int c0, int c1, int c2);
    logic [15:0] value;
    value = 16'($urandom());
    if (nd == 3) return {16'(c0), 16'(c1), 16'(c2), value};
    if (nd == 2) return {16'h0, 16'(c0), 16'(c1), value};
    return {32'h0, 16'(c0), value};
  endfunction

  task automatic random_tile(int nd, int count, int range0, int range1, int range2, logic [2:0] error_in, bit timing);
    logic [63:0] entries [$];
    for (int e = 0; e < count; e++) begin
      entries.push_back(make_entry(nd, $urandom_range(range0 - 1), $urandom_range(range1 - 1), $urandom_range(range2 - 1)));
    end
    run_tile(nd, entries, error_in, timing);
  endtask

  // one entry per segment index, spread so every segment holds at least one entry
  task automatic segment_tile(int nd, int segments, int count, bit middle, bit timing);
    logic [63:0] entries [$];
    for (int e = 0; e < count; e++) begin
      int segment;
      segment = (e < segments) ? e : $urandom_range(segments - 1);
      if (nd == 2) entries.push_back(make_entry(2, segment * 3, $urandom_range(40), 0));
      else if (middle) entries.push_back(make_entry(3, segment / 128, segment % 128, $urandom_range(9)));
      else entries.push_back(make_entry(3, segment, $urandom_range(2), $urandom_range(9)));
    end
    entries.shuffle();
    run_tile(nd, entries, 3'b000, timing);
  endtask

  initial begin
    logic [63:0] none [$];
    logic [63:0] same [$];
    edge_valid = 4'h0;
    edge_last = 4'h0;
    edge_data = '0;
    tile_ndims = 2'd1;
    tile_error = 3'd0;
    m_axis_tready = 1'b1;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // full rate, latency figures
    lane_gap = 0;
    ready_percent = 100;
    random_tile(1, 2048, 65536, 1, 1, 3'b000, 1);
    random_tile(2, 2048, 200, 300, 1, 3'b000, 1);
    random_tile(3, 2048, 16, 16, 64, 3'b000, 1);
    random_tile(2, 64, 8, 8, 1, 3'b000, 1);
    random_tile(3, 33, 4, 4, 4, 3'b000, 1);
    random_tile(1, 1, 10, 1, 1, 3'b000, 1);
    random_tile(2, 2, 10, 10, 1, 3'b000, 1);
    random_tile(3, 3, 10, 10, 10, 3'b000, 1);
    random_tile(2, 5, 2, 10, 1, 3'b000, 1);
    run_tile(1, none, 3'b000, 0);
    run_tile(2, none, 3'b000, 0);
    run_tile(3, none, 3'b000, 0);
    run_tile(1, none, 3'b001, 0);
    for (int e = 0; e < 2048; e++) same.push_back(make_entry(3, 7, 7, 7));
    run_tile(3, same, 3'b000, 1);
    same = {};
    for (int e = 0; e < 1000; e++) same.push_back(make_entry(2, 5, 5, 0));
    run_tile(2, same, 3'b000, 1);

    // segment limits
    segment_tile(2, 255, 2048, 0, 1);
    segment_tile(2, 256, 2048, 0, 1);
    segment_tile(2, 257, 2048, 0, 0);
    segment_tile(2, 256, 256, 0, 1);
    segment_tile(2, 257, 257, 0, 0);
    segment_tile(3, 256, 2048, 0, 1);
    segment_tile(3, 257, 2048, 0, 0);
    segment_tile(3, 256, 256, 1, 1);
    segment_tile(3, 257, 300, 1, 0);
    segment_tile(3, 256, 2048, 1, 1);

    // error bits pass through
    random_tile(2, 100, 20, 20, 1, 3'b110, 0);
    random_tile(3, 100, 5, 5, 5, 3'b010, 0);

    // stalls on both sides
    lane_gap = 30;
    ready_percent = 60;
    for (int t = 0; t < 4; t++) begin
      random_tile(1 + t % 3, $urandom_range(2048), 1 + $urandom_range(300), 1 + $urandom_range(300), 1 + $urandom_range(300), 3'b000, 0);
    end
    lane_gap = 0;
    ready_percent = 10;
    random_tile(2, 2048, 256, 300, 1, 3'b000, 0);
    random_tile(3, 2048, 16, 16, 64, 3'b000, 0);
    lane_gap = 50;
    ready_percent = 90;
    random_tile(3, 1500, 8, 32, 64, 3'b000, 0);
    segment_tile(3, 256, 2048, 1, 0);
    lane_gap = 0;
    ready_percent = 100;
    for (int t = 0; t < 6; t++) begin
      random_tile(1 + t % 3, $urandom_range(2048), 1 + $urandom_range(40), 1 + $urandom_range(40), 1 + $urandom_range(40), 3'b000, 1);
    end

    // one lane presents late
    for (int t = 0; t < 4; t++) begin
      lane0_start = cycle + 20 + 7 * t;
      random_tile(1 + t % 3, 2045 - t, 30, 30, 30, 3'b000, 1);
    end
    lane0_start = 0;

    $display("FIGURE staging_fill_max %0d", max_fill);
    $display("FIGURE head_latency_max %0d", max_latency);
    $display("FIGURE first_head_to_stream_max %0d", max_head_to_stream);
    if (max_latency > 10) begin
      $display("ERROR head latency %0d over 10", max_latency);
      errors++;
    end
    if (errors == 0) $display("PASS %0d tiles", tiles_run);
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
