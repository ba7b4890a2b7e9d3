`timescale 1ns / 1ps

module sfc_decoder_unit_tb;

  localparam int PAYLOAD = 1;
  localparam int PTR0 = 2;
  localparam int CRD1 = 3;
  localparam int PTR1 = 4;
  localparam int MAX_TILES = 4096;
  localparam int RATE_LATENCY = 20;

  logic         clk = 1'b0;
  logic         rst_n;
  logic [127:0] s_axis_tdata;
  logic [2:0]   s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         hold;
  logic         busy;
  logic         tile_done;
  logic         beat_valid;
  logic         beat_ready;
  logic [2:0]   beat_kind;
  logic [1:0]   beat_error;
  logic         beat_last;
  logic [127:0] beat_data;
  logic [3:0]   lane_valid;
  logic [3:0]   lane_ready;
  logic [255:0] lane_data;
  logic [3:0]   lane_last;
  logic [1:0]   tile_ndims;
  logic [2:0]   tile_error;
  logic         scan_en = 1'b0;

  always #0.5 clk = ~clk;

  sfc_front u_front (.*);
  sfc_decoder u_decoder (.*);

  // stimulus state
  logic [131:0] stream[$];
  logic [131:0] tile_beats[$];
  logic [63:0]  expect_lane[4][$];
  int           expect_error[MAX_TILES];
  int           expect_ndims[MAX_TILES];
  bit           expect_entries[MAX_TILES];
  bit           expect_silent[MAX_TILES];
  int           tile_entries[MAX_TILES];
  int           discard_start;
  int           tiles_built;
  int           tiles_done;
  int           valid_percent;
  int           ready_percent;
  int           failures;
  longint       cycle;

  // current tile
  int ndims;
  int perm[3];
  int nnz;
  int len0;
  int len1;
  int ptr0[$];
  int crd1[$];
  int ptr1[$];
  int inner[$];
  int value[$];
  int row_of[$];
  int fibre_of[$];
  int slice_of[$];
  int sent[5];
  int beat_position[5][8192];

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic void add_beat(int kind, logic [127:0] data);
    tile_beats.push_back({1'b0, 3'(kind), data});
  endfunction

  function automatic void send_beat(int kind, int index);
    logic [127:0] data;
    data = random_word();
    if (kind == PAYLOAD) begin
      for (int k = 0; k < 4; k++)
        if (4 * index + k < nnz)
          data[32 * k +: 32] = {16'(inner[4 * index + k]), 16'(value[4 * index + k])};
    end else begin
      for (int k = 0; k < 8; k++) begin
        int j;
        j = 8 * index + k;
        if (kind == PTR0 && j < ptr0.size())
          data[16 * k +: 16] = 16'(ptr0[j]);
        if (kind == CRD1 && j < crd1.size())
          data[16 * k +: 16] = 16'(crd1[j]);
        if (kind == PTR1 && j < ptr1.size())
          data[16 * k +: 16] = 16'(ptr1[j]);
      end
    end
    beat_position[kind][index] = tile_beats.size();
    add_beat(kind, data);
  endfunction

  function automatic void need(int kind, int index);
    int beat;
    beat = kind == PAYLOAD ? index / 4 : index / 8;
    while (sent[kind] <= beat) begin
      send_beat(kind, sent[kind]);
      sent[kind]++;
    end
  endfunction

  function automatic logic [127:0] config_word();
    logic [127:0] word;
    word = random_word();
    word[1:0] = 2'(ndims);
    word[3:2] = 2'(perm[0]);
    word[5:4] = 2'(perm[1]);
    word[7:6] = 2'(perm[2]);
    word[19:8] = 12'(nnz);
    word[35:20] = 16'(len0);
    word[51:36] = 16'(len1);
    return word;
  endfunction

  // arrays from the entry positions
  function automatic void make_pointers();
    ptr0.delete();
    ptr1.delete();
    if (ndims == 2) begin
      for (int i = 0; i <= len0; i++) begin
        int count;
        count = 0;
        foreach (row_of[e])
          if (row_of[e] < i)
            count++;
        ptr0.push_back(count);
      end
    end
    if (ndims == 3) begin
      for (int i = 0; i <= len0; i++) begin
        int count;
        count = 0;
        foreach (slice_of[f])
          if (slice_of[f] < i)
            count++;
        ptr0.push_back(count);
      end
      for (int f = 0; f <= len1; f++) begin
        int count;
        count = 0;
        foreach (fibre_of[e])
          if (fibre_of[e] < f)
            count++;
        ptr1.push_back(count);
      end
    end
  endfunction

  function automatic void random_entries(int spread);
    row_of.delete();
    fibre_of.delete();
    slice_of.delete();
    crd1.delete();
    inner.delete();
    value.delete();
    for (int e = 0; e < nnz; e++) begin
      inner.push_back($urandom_range(0, 65535));
      value.push_back($urandom_range(0, 65535));
      if (ndims == 2)
        row_of.push_back(spread ? $urandom_range(0, len0 - 1) : (e * len0) / (nnz > 0 ? nnz : 1));
      if (ndims == 3)
        fibre_of.push_back(spread ? $urandom_range(0, len1 - 1) : (e * len1) / (nnz > 0 ? nnz : 1));
    end
    row_of.sort();
    fibre_of.sort();
    for (int f = 0; f < len1; f++) begin
      crd1.push_back($urandom_range(0, 65535));
      slice_of.push_back(spread ? $urandom_range(0, len0 - 1) : (f * len0) / len1);
    end
    slice_of.sort();
    make_pointers();
  endfunction

  // the beat order of the read stream
  function automatic void build_beats();
    tile_beats.delete();
    for (int kind = 0; kind < 5; kind++) begin
      sent[kind] = 0;
    end
    add_beat(0, config_word());
    for (int e = 0; e < nnz; e++) begin
      if (ndims == 3) begin
        need(PTR0, slice_of[fibre_of[e]] + 1);
        need(CRD1, fibre_of[e]);
        need(PTR1, fibre_of[e] + 1);
      end
      if (ndims == 2)
        need(PTR0, row_of[e] + 1);
      need(PAYLOAD, e);
    end
    if (ndims == 2)
      need(PTR0, len0);
    if (ndims == 3) begin
      need(PTR0, len0);
      if (len1 > 0)
        need(CRD1, len1 - 1);
      need(PTR1, len1);
    end
    patch(tile_beats.size() - 1, 131, 1, 1);
  endfunction

  function automatic logic [63:0] entry_of(int e);
    logic [15:0] source[3];
    logic [15:0] target[3];
    source[0] = 16'(inner[e]);
    source[1] = 16'h0;
    source[2] = 16'h0;
    if (ndims == 2) begin
      source[0] = 16'(row_of[e]);
      source[1] = 16'(inner[e]);
    end
    if (ndims == 3) begin
      source[0] = 16'(slice_of[fibre_of[e]]);
      source[1] = 16'(crd1[fibre_of[e]]);
      source[2] = 16'(inner[e]);
    end
    for (int k = 0; k < 3; k++)
      target[k] = k < ndims ? source[perm[k]] : 16'h0;
    if (ndims == 1)
      return {32'h0, target[0], 16'(value[e])};
    if (ndims == 2)
      return {16'h0, target[0], target[1], 16'(value[e])};
    return {target[0], target[1], target[2], 16'(value[e])};
  endfunction

  // queue the tile with its expectations
  function automatic void commit(int error, bit entries);
    int t;
    t = tiles_built;
    expect_error[t] = error;
    expect_ndims[t] = (error == 1 || discard_start != 0) ? 1 : ndims;
    expect_silent[t] = error == 1 || discard_start != 0;
    expect_entries[t] = entries;
    discard_start = 0;
    for (int e = 0; e < nnz; e++)
      if (entries)
        expect_lane[e % 4].push_back(entry_of(e));
    foreach (tile_beats[i])
      stream.push_back(tile_beats[i]);
    tiles_built++;
  endfunction

  function automatic void random_perm();
    int order[3];
    order = '{0, 1, 2};
    for (int k = ndims - 1; k > 0; k--) begin
      int j;
      int swap;
      j = $urandom_range(0, k);
      swap = order[k];
      order[k] = order[j];
      order[j] = swap;
    end
    perm = order;
  endfunction

  function automatic void set_perm(int index);
    int table3[6][3];
    table3 = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
    perm = '{0, 1, 2};
    if (ndims == 2 && index % 2 == 1)
      perm = '{1, 0, 2};
    if (ndims == 3)
      perm = table3[index % 6];
  endfunction

  function automatic void good_tile(int dims, int entries, int rows, int fibres, int spread, int perm_index);
    ndims = dims;
    nnz = entries;
    len0 = dims == 1 ? $urandom_range(0, 65535) : rows;
    len1 = dims == 3 ? fibres : $urandom_range(0, 65535);
    if (perm_index < 0)
      random_perm();
    else
      set_perm(perm_index);
    random_entries(spread);
    build_beats();
  endfunction

  // a 2-D tile with one entry in row 0 and one in row 40
  function automatic void empty_rows_tile(int perm_index);
    ndims = 2;
    nnz = 2;
    len0 = 41;
    set_perm(perm_index);
    random_entries(1);
    row_of = '{0, 40};
    make_pointers();
    build_beats();
  endfunction

  // a 3-D tile with a run of empty slices and a run of empty fibres between its two entries
  function automatic void empty_fibres_tile(int perm_index, int gap_slices, int gap_fibres);
    ndims = 3;
    nnz = 2;
    len0 = gap_slices + 2;
    len1 = gap_fibres + 2;
    set_perm(perm_index);
    random_entries(1);
    fibre_of = '{0, len1 - 1};
    slice_of.delete();
    for (int f = 0; f < len1; f++)
      slice_of.push_back(f == len1 - 1 ? len0 - 1 : 0);
    make_pointers();
    build_beats();
  endfunction

  function automatic void set_pointer(int kind, int index, int new_value);
    int beat;
    logic [131:0] word;
    beat = beat_position[kind][index / 8];
    word = tile_beats[beat];
    word[16 * (index % 8) +: 16] = 16'(new_value);
    tile_beats[beat] = word;
  endfunction

  function automatic void patch(int position, int low, int width, int new_value);
    logic [131:0] word;
    word = tile_beats[position];
    for (int b = 0; b < width; b++)
      word[low + b] = new_value[b];
    tile_beats[position] = word;
  endfunction

  // drive the read stream
  always @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tvalid <= 1'b0;
    end else begin
      if (s_axis_tvalid & s_axis_tready)
        void'(stream.pop_front());
      if (!(s_axis_tvalid & !s_axis_tready)) begin
        if (stream.size() != 0 && $urandom_range(0, 99) < valid_percent) begin
          s_axis_tvalid <= 1'b1;
          {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= stream[0];
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
    end
  end

  // lanes, checks and the trailer pulse
  int lane_tile[4];
  int lane_count[4];
  int done_delay;
  int accepted_tile;
  bit previous_hold;
  longint tile_start[MAX_TILES];
  longint tile_end[MAX_TILES];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      lane_ready <= 4'h0;
      tile_done <= 1'b0;
      done_delay <= 0;
      lane_tile <= '{0, 0, 0, 0};
      lane_count <= '{0, 0, 0, 0};
      accepted_tile <= 0;
    end else begin
      for (int k = 0; k < 4; k++)
        lane_ready[k] <= $urandom_range(0, 99) < ready_percent;

      if (s_axis_tvalid & s_axis_tready & tile_start[accepted_tile] < 0) begin
        tile_start[accepted_tile] = cycle;
      end
      if (s_axis_tvalid & s_axis_tready & s_axis_tlast)
        accepted_tile <= accepted_tile + 1;

      for (int k = 0; k < 4; k++) begin
        if (lane_valid[k] & lane_ready[k]) begin
          int t;
          t = lane_tile[k];
          if (tile_ndims != 2'(expect_ndims[t])) begin
            $display("FAIL tile %0d lane %0d: ndims %0d, expected %0d", t, k, tile_ndims, expect_ndims[t]);
            failures++;
          end
          if (lane_last[k]) begin
            if (expect_entries[t] && lane_count[k] != ((tile_entries[t] + 3 - k) / 4)) begin
              $display("FAIL tile %0d lane %0d: %0d entries", t, k, lane_count[k]);
              failures++;
            end
            lane_tile[k] <= t + 1;
            lane_count[k] <= 0;
          end else begin
            lane_count[k] <= lane_count[k] + 1;
            if (expect_silent[t]) begin
              $display("FAIL tile %0d lane %0d: entry in a discarded tile", t, k);
              failures++;
            end
            if (expect_entries[t]) begin
              logic [63:0] expected;
              expected = expect_lane[k].pop_front();
              if (lane_data[64 * k +: 64] !== expected) begin
                $display("FAIL tile %0d lane %0d entry %0d: %h, expected %h", t, k, lane_count[k], lane_data[64 * k +: 64], expected);
                failures++;
              end
            end
          end
        end
      end

      tile_done <= 1'b0;
      if (lane_tile[0] > tiles_done && lane_tile[1] > tiles_done && lane_tile[2] > tiles_done && lane_tile[3] > tiles_done) begin
        if (done_delay == 0)
          tile_end[tiles_done] = cycle;
        if (done_delay == 3) begin
          if (tile_error != 3'(expect_error[tiles_done])) begin
            $display("FAIL tile %0d: error %b, expected %b", tiles_done, tile_error, 3'(expect_error[tiles_done]));
            failures++;
          end
          tile_done <= 1'b1;
          tiles_done <= tiles_done + 1;
          done_delay <= 0;
        end else begin
          done_delay <= done_delay + 1;
        end
      end

      // no configuration beat is taken while hold is high
      previous_hold <= hold;
      if (previous_hold & hold & !busy & s_axis_tready) begin
        $display("FAIL ready while hold is high");
        failures++;
      end
    end
  end

  function automatic void queue_tile(int error, bit entries);
    tile_entries[tiles_built] = nnz;
    tile_start[tiles_built] = -1;
    commit(error, entries);
  endfunction

  task automatic wait_idle(int limit);
    int start;
    start = tiles_done;
    for (int i = 0; i < limit && tiles_done < tiles_built; i++)
      @(posedge clk);
    if (tiles_done < tiles_built) begin
      $display("FAIL hang: %0d of %0d tiles done", tiles_done, tiles_built);
      $finish;
    end
  endtask

  // a tile whose rows or fibres hold several entries each is read at one beat a cycle
  function automatic void check_rate(string name, int beats);
    longint cycles;
    cycles = tile_end[tiles_done - 1] - tile_start[tiles_done - 1];
    if (cycles > beats + RATE_LATENCY) begin
      $display("FAIL %s: %0d cycles for %0d beats", name, cycles, beats);
      failures++;
    end
  endfunction

  task automatic throttle();
    while (tiles_built - tiles_done > 3)
      @(posedge clk);
  endtask

  initial begin
    int seed;
    int beats;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    failures = 0;
    tiles_built = 0;
    tiles_done = 0;
    discard_start = 0;
    cycle = 0;
    hold = 1'b0;
    valid_percent = 100;
    ready_percent = 100;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // cycle figures, no stalls
    good_tile(2, 2048, 256, 0, 1, 0);
    beats = tile_beats.size();
    queue_tile(0, 1);
    wait_idle(20000);
    $display("FIGURE csr_2048_256_rows %0d", tile_end[tiles_done - 1] - tile_start[tiles_done - 1]);
    check_rate("csr_2048_256_rows", beats);
    good_tile(3, 2048, 16, 256, 1, 0);
    beats = tile_beats.size();
    queue_tile(0, 1);
    wait_idle(20000);
    $display("FIGURE coo3_2048_16_slices_256_fibres %0d", tile_end[tiles_done - 1] - tile_start[tiles_done - 1]);
    check_rate("coo3_2048_16_slices_256_fibres", beats);
    good_tile(3, 2048, 64, 1024, 1, 3);
    queue_tile(0, 1);
    wait_idle(20000);
    $display("FIGURE coo3_2048_64_slices_1024_fibres %0d", tile_end[tiles_done - 1] - tile_start[tiles_done - 1]);
    good_tile(2, 2048, 2048, 0, 0, 1);
    queue_tile(0, 1);
    wait_idle(20000);
    $display("FIGURE csr_2048_one_per_row %0d", tile_end[tiles_done - 1] - tile_start[tiles_done - 1]);
    good_tile(1, 2048, 0, 0, 1, 0);
    queue_tile(0, 1);
    wait_idle(20000);
    $display("FIGURE vector_2048 %0d", tile_end[tiles_done - 1] - tile_start[tiles_done - 1]);

    for (int pass = 0; pass < ($test$plusargs("quick") ? 0 : 3); pass++) begin
      valid_percent = pass == 0 ? 100 : (pass == 1 ? 70 : 40);
      ready_percent = pass == 0 ? 100 : (pass == 1 ? 60 : 25);

      // sizes and permutations
      for (int dims = 1; dims <= 3; dims++) begin
        for (int p = 0; p < 6; p++) begin
          int sizes[4];
          sizes = '{0, 1, 2045, 2048};
          foreach (sizes[s]) begin
            int entries;
            entries = sizes[s];
            if (dims == 3 && entries == 0)
              good_tile(3, 0, $urandom_range(1, 20), $urandom_range(0, 30), 1, p);
            else if (dims == 3)
              good_tile(3, entries, $urandom_range(1, 40), $urandom_range(1, 300), 1, p);
            else
              good_tile(dims, entries, entries == 0 ? $urandom_range(0, 30) : $urandom_range(1, 300), 0, 1, p);
            queue_tile(0, 1);
            throttle();
          end
          if (dims == 1 && p == 0)
            break;
          if (dims == 2 && p == 1)
            break;
        end
      end

      // runs of empty rows, slices and fibres
      for (int p = 0; p < 6; p++) begin
        empty_rows_tile(p);
        queue_tile(0, 1);
        empty_fibres_tile(p, 39, 39);
        queue_tile(0, 1);
        empty_fibres_tile(p, 0, 60);
        queue_tile(0, 1);
        empty_fibres_tile(p, 70, 0);
        queue_tile(0, 1);
        throttle();
      end

      // random tiles
      for (int i = 0; i < 60; i++) begin
        int dims;
        dims = $urandom_range(1, 3);
        good_tile(dims, $urandom_range(0, 300), $urandom_range(1, 200), $urandom_range(1, 400), $urandom_range(0, 1), -1);
        queue_tile(0, 1);
        throttle();
      end
    end
    wait_idle(400000);
    $display("good tiles done: %0d", tiles_done);

    valid_percent = 80;
    ready_percent = 50;

    // configuration errors
    good_tile(2, 50, 10, 0, 1, 0);
    patch(0, 0, 2, 0);
    queue_tile(1, 0);
    good_tile(2, 50, 10, 0, 1, 0);
    patch(0, 8, 12, 2049);
    queue_tile(1, 0);
    good_tile(3, 50, 10, 20, 1, 0);
    patch(0, 6, 2, 1);
    queue_tile(1, 0);
    good_tile(1, 8, 0, 0, 1, 0);
    patch(0, 2, 2, 1);
    queue_tile(1, 0);

    // order errors at the stream
    good_tile(2, 50, 10, 0, 1, 0);
    void'(tile_beats.pop_front());
    discard_start = 1;
    queue_tile(2, 0);
    good_tile(2, 50, 10, 0, 1, 0);
    tile_beats.insert(5, {1'b0, 3'd6, random_word()});
    queue_tile(2, 0);
    good_tile(3, 50, 10, 20, 1, 0);
    tile_beats.insert(beat_position[PAYLOAD][12], tile_beats[beat_position[PAYLOAD][12]] & ~{1'b1, 131'd0});
    queue_tile(2, 0);
    good_tile(2, 50, 10, 0, 1, 0);
    while (tile_beats.size() > 9)
      void'(tile_beats.pop_back());
    patch(8, 131, 1, 1);
    queue_tile(2, 0);
    good_tile(2, 50, 10, 0, 1, 0);
    patch(tile_beats.size() - 1, 131, 1, 0);
    tile_beats.push_back({1'b1, 3'(PTR0), random_word()});
    queue_tile(2, 0);
    good_tile(2, 50, 10, 0, 1, 0);
    patch(0, 131, 1, 1);
    while (tile_beats.size() > 1)
      void'(tile_beats.pop_back());
    queue_tile(2, 0);

    // order errors found by the decoder, arrays one after another
    good_tile(2, 200, 100, 0, 1, 0);
    begin
      logic [131:0] sorted[$];
      sorted.push_back(tile_beats[0]);
      for (int kind = PTR0; kind >= PAYLOAD; kind--)
        foreach (tile_beats[i])
          if (i > 0 && int'(tile_beats[i][130:128]) == kind)
            sorted.push_back({1'b0, tile_beats[i][130:0]});
      sorted[sorted.size() - 1] = sorted[sorted.size() - 1] | {1'b1, 131'd0};
      tile_beats = sorted;
    end
    queue_tile(2, 0);
    good_tile(3, 200, 30, 100, 1, 0);
    begin
      logic [131:0] sorted[$];
      sorted.push_back(tile_beats[0]);
      foreach (tile_beats[i])
        if (i > 0 && int'(tile_beats[i][130:128]) == PAYLOAD)
          sorted.push_back({1'b0, tile_beats[i][130:0]});
      foreach (tile_beats[i])
        if (i > 0 && int'(tile_beats[i][130:128]) != PAYLOAD)
          sorted.push_back({1'b0, tile_beats[i][130:0]});
      sorted[sorted.size() - 1] = sorted[sorted.size() - 1] | {1'b1, 131'd0};
      tile_beats = sorted;
    end
    queue_tile(2, 0);

    // pointer errors
    good_tile(2, 100, 40, 0, 1, 0);
    set_pointer(PTR0, 0, 1);
    queue_tile(4, 0);
    good_tile(2, 100, 40, 0, 1, 0);
    set_pointer(PTR0, 20, ptr0[20] + 200);
    queue_tile(4, 0);
    good_tile(2, 100, 40, 0, 0, 0);
    set_pointer(PTR0, 20, ptr0[19] - 1);
    queue_tile(4, 0);
    good_tile(2, 100, 40, 0, 1, 0);
    set_pointer(PTR0, 40, 99);
    queue_tile(4, 0);
    good_tile(3, 100, 10, 40, 0, 0);
    set_pointer(PTR0, 5, 41);
    queue_tile(4, 0);
    good_tile(3, 100, 10, 40, 0, 0);
    set_pointer(PTR0, 10, 39);
    queue_tile(4, 0);
    good_tile(3, 100, 10, 40, 0, 0);
    set_pointer(PTR1, 0, 3);
    queue_tile(4, 0);
    good_tile(3, 100, 10, 40, 0, 0);
    set_pointer(PTR1, 40, 101);
    queue_tile(4, 0);

    wait_idle(100000);

    // a good tile after the errors, with hold raised in mid-tile and between tiles
    good_tile(3, 2048, 20, 100, 1, 4);
    queue_tile(0, 1);
    repeat (300) @(posedge clk);
    if (!busy) begin
      $display("FAIL hold: tile not open in mid-tile");
      failures++;
    end
    hold <= 1'b1;
    good_tile(2, 300, 50, 0, 1, 1);
    queue_tile(0, 1);
    repeat (3000) @(posedge clk);
    if (tiles_done != tiles_built - 1) begin
      $display("FAIL hold: %0d of %0d tiles done", tiles_done, tiles_built);
      failures++;
    end
    hold <= 1'b0;
    wait_idle(100000);

    $display("tiles %0d, failures %0d", tiles_done, failures);
    if (failures == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
