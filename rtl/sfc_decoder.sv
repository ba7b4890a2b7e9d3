module sfc_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [2:0]   beat_kind,
  input  logic [1:0]   beat_error,
  input  logic         beat_last,
  input  logic [127:0] beat_data,

  output logic [3:0]   lane_valid,
  input  logic [3:0]   lane_ready,
  output logic [255:0] lane_data,
  output logic [3:0]   lane_last,

  output logic [1:0]   tile_ndims,
  output logic [2:0]   tile_error
);

  localparam logic [2:0] KIND_CONFIG = 3'd0;
  localparam logic [2:0] KIND_PAYLOAD = 3'd1;
  localparam logic [2:0] KIND_PTR0 = 3'd2;
  localparam logic [2:0] KIND_CRD1 = 3'd3;
  localparam logic [2:0] KIND_PTR1 = 3'd4;

  localparam logic [1:0] FIELD_ZERO = 2'd0;
  localparam logic [1:0] FIELD_OUTER = 2'd1;
  localparam logic [1:0] FIELD_MIDDLE = 2'd2;
  localparam logic [1:0] FIELD_INNER = 2'd3;

  localparam int HOLD_DEPTH = 3;
  localparam int QUEUE_DEPTH = 5;

  // tile state
  logic         active;
  logic         ending;
  logic         drop;
  logic         last_seen;
  logic         stuck;
  logic         stuck_seen;
  logic         working;
  logic         start;
  logic         accept;
  logic         done_all;
  logic [3:0]   last_done;
  logic [3:0]   last_load;
  logic         error_config;
  logic         error_order;
  logic         error_pointer;
  logic         order_fault;
  logic         pointer_fault;

  // configuration
  logic [1:0]   config_ndims;
  logic [1:0]   config_perm0;
  logic [1:0]   config_perm1;
  logic [1:0]   config_perm2;
  logic [11:0]  config_nnz;
  logic [15:0]  config_len0;
  logic [15:0]  config_len1;
  logic [9:0]   config_groups;
  logic [3:0]   config_final_mask;
  logic [1:0]   select_outer;
  logic [1:0]   select_middle;
  logic [1:0]   select_inner;
  logic [11:0]  nnz;
  logic [15:0]  segment_length;
  logic [15:0]  slice_length;
  logic [15:0]  slice_limit;
  logic [1:0]   field2;
  logic [1:0]   field1;
  logic [1:0]   field0;
  logic [3:0]   final_mask;
  logic         pointer_mode;
  logic         three_levels;

  // link decode
  logic         to_payload;
  logic         to_segment;
  logic         to_slice;
  logic         to_coord;
  logic         payload_space;
  logic         slice_space;
  logic         coord_space;

  // source arrays
  logic [HOLD_DEPTH-1:0][127:0] hold_word;
  logic [1:0]                   hold_count;
  logic [1:0]                   hold_write;
  logic [1:0]                   hold_read;
  logic                         hold_valid;
  logic [127:0]                 hold_head;
  logic [1:0][7:0][15:0]        segment_word;
  logic [1:0]                   segment_count;
  logic                         segment_write;
  logic [1:0][7:0][15:0]        slice_word;
  logic [1:0]                   slice_count;
  logic                         slice_write;
  logic [1:0][7:0][15:0]        coord_word;
  logic [1:0]                   coord_count;
  logic                         coord_write;
  logic [12:0]                  coord_low;
  logic [12:0]                  coord_next;

  // segment pointer walk (ptr0 of 2-D, ptr1 of 3-D)
  logic [15:0]      segment_index;
  logic             segment_read_done;
  logic             segment_load;
  logic             segment_bypass;
  logic             segment_free;
  logic [1:0]       read_valid;
  logic [1:0][15:0] read_value;
  logic [1:0]       read_last;
  logic [1:0]       read_nonempty;
  logic [1:0]       read_bad;
  logic [1:0][15:0] segment_value;
  logic [15:0]      value_before;
  logic [1:0]       value_last;
  logic             value_first;
  logic [3:0][16:0] walk_offset;
  logic [3:0]       slice_reach;
  logic [3:0]       outer_reach;
  logic [3:0]       load_reach;
  logic [3:0]       slice_ahead;
  logic [3:0]       outer_ahead;
  logic [1:0]       walk_moved;
  logic [16:0]      walk_count;
  logic [15:0]      walk_index;
  logic [15:0]      walk_index_next;
  logic [1:0]       walk_step;
  logic             walk_first;
  logic             walk_done;
  logic             walk_bad;
  logic [1:0]       walk_take;
  logic [1:0]       walk_push_ok;
  logic             segment_wait;

  // coordinate lookup (crd1 of 3-D)
  logic [1:0][12:0] coord_beat;
  logic [1:0]       coord_ok;
  logic             coord_lost;
  logic             coord_free;
  logic             coord_evict;
  logic             coord_pop;
  logic [1:0][15:0] coord_value;

  // slice pointer walk (ptr0 of 3-D)
  logic [15:0]  slice_read_index;
  logic         slice_read_done;
  logic         slice_load;
  logic         slice_bypass;
  logic         slice_free;
  logic         slice_read_last;
  logic [15:0]  slice_read_value;
  logic         outer_valid;
  logic [15:0]  outer_value;
  logic         outer_last;
  logic         slice_started;
  logic         slice_valid;
  logic [15:0]  slice_end;
  logic [15:0]  slice_index;
  logic [15:0]  next_index;
  logic         slice_done;
  logic [15:0]  slice_floor;
  logic         slice_behind;
  logic         slice_normal;
  logic         slice_force;
  logic         slice_bad;
  logic         slice_take;
  logic [1:0]   slice_ok;
  logic [1:0]   next_ok;
  logic [1:0]   floor_ok;

  // segment queue
  logic [QUEUE_DEPTH-1:0][11:0] queue_end;
  logic [QUEUE_DEPTH-1:0][15:0] queue_outer;
  logic [QUEUE_DEPTH-1:0][15:0] queue_middle;
  logic [2:0]                   queue_count;
  logic [QUEUE_DEPTH-1:0]       queue_write_at;
  logic [1:0]                   queue_push;
  logic [1:0]                   queue_pop;
  logic                         pop0;
  logic                         pop1;
  logic [1:0][15:0]             push_outer;

  // labels
  logic [8:0]        group;
  logic [11:0]       group_end;
  logic [9:0]        groups_left;
  logic              group_final;
  logic              label_active;
  logic [3:0]        pending;
  logic              pending_any;
  logic [3:0]        below0;
  logic [3:0]        below1;
  logic [3:0]        below2;
  logic              have0;
  logic              have1;
  logic              have2;
  logic [3:0]        take0;
  logic [3:0]        take1;
  logic [3:0]        take2;
  logic              covered;
  logic              label_advance;
  logic              label_progress;
  logic [3:0][15:0]  part_outer;
  logic [3:0][15:0]  part_middle;
  logic [3:0][15:0]  label_outer;
  logic [3:0][15:0]  label_middle;
  logic              out_valid;
  logic              out_free;
  logic [3:0][15:0]  out_outer;
  logic [3:0][15:0]  out_middle;
  logic [3:0]        out_mask;

  // entries to the lanes
  logic              join_fire;
  logic [3:0]        lane_free;
  logic [3:0]        entry_load;
  logic [3:0][63:0]  entry;
  logic              progress;
  logic              blocked;

  // clock gates
  logic              config_clk;
  logic [3:0]        entry_clk;

  function automatic logic [1:0] source_field(input logic [1:0] ndims, input logic [1:0] source);
    if (ndims == 2'd3)
      source_field = source == 2'd0 ? FIELD_OUTER : (source == 2'd1 ? FIELD_MIDDLE : FIELD_INNER);
    else
      source_field = source == 2'd0 ? FIELD_OUTER : FIELD_INNER;
  endfunction

  function automatic logic [15:0] key_field(input logic [1:0] select, input logic [15:0] outer,
                                            input logic [15:0] middle, input logic [15:0] inner);
    case (select)
      FIELD_OUTER: key_field = outer;
      FIELD_MIDDLE: key_field = middle;
      FIELD_INNER: key_field = inner;
      default: key_field = 16'h0000;
    endcase
  endfunction

  // configuration beat
  assign config_ndims = beat_data[1:0];
  assign config_perm0 = beat_data[3:2];
  assign config_perm1 = beat_data[5:4];
  assign config_perm2 = beat_data[7:6];
  assign config_nnz = beat_data[19:8];
  assign config_len0 = beat_data[35:20];
  assign config_len1 = beat_data[51:36];
  assign config_groups = config_nnz[11:2] + {9'd0, config_nnz[1:0] != 2'd0};
  assign config_final_mask = config_nnz[1:0] == 2'd0 ? 4'b1111 : ~(4'b1111 << config_nnz[1:0]);

  always_comb begin
    select_outer = FIELD_ZERO;
    select_middle = FIELD_ZERO;
    select_inner = FIELD_INNER;
    if (config_ndims == 2'd3) begin
      select_outer = source_field(config_ndims, config_perm0);
      select_middle = source_field(config_ndims, config_perm1);
      select_inner = source_field(config_ndims, config_perm2);
    end else if (config_ndims == 2'd2) begin
      select_middle = source_field(config_ndims, config_perm0);
      select_inner = source_field(config_ndims, config_perm1);
    end
  end

  assign accept = beat_valid & beat_ready;
  assign start = accept & beat_kind == KIND_CONFIG & !working;
  assign working = active & !drop & !ending;

  sfc_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    nnz <= config_nnz;
    segment_length <= config_ndims == 2'd3 ? config_len1 : config_len0;
    slice_length <= config_len0;
    slice_limit <= config_len1;
    field2 <= select_outer;
    field1 <= select_middle;
    field0 <= select_inner;
    final_mask <= config_final_mask;
  end

  assign pointer_mode = tile_ndims != 2'd1;
  assign three_levels = tile_ndims == 2'd3;

  // link
  assign to_payload = beat_kind == KIND_PAYLOAD;
  assign to_segment = (tile_ndims == 2'd2 & beat_kind == KIND_PTR0) | (three_levels & beat_kind == KIND_PTR1);
  assign to_slice = three_levels & beat_kind == KIND_PTR0;
  assign to_coord = three_levels & beat_kind == KIND_CRD1;
  assign payload_space = hold_count != 2'(HOLD_DEPTH) | join_fire;

  // While the walk waits for a pointer beat, a full slice or coordinate window takes a beat in the cycle in which
  // the forced slice step frees the oldest slice beat or the oldest coordinate beat is evicted. The slice term
  // leaves out the pointer check to keep it off beat_ready, because a bad slice pointer drops the tile anyway.
  assign slice_space = !slice_count[1] | (segment_wait & !slice_read_done & slice_read_last);
  assign coord_space = !coord_count[1] | segment_wait;

  always_comb begin
    beat_ready = 1'b1;
    if (working) begin
      if (to_payload)
        beat_ready = payload_space;
      if (to_segment)
        beat_ready = !segment_count[1];
      if (to_slice)
        beat_ready = slice_space;
      if (to_coord)
        beat_ready = coord_space;
    end
  end

  // array storage
  // beat_ready of a pointer or coordinate beat is the free flag of its own array
  for (genvar i = 0; i < HOLD_DEPTH; i++) begin : g_hold
    logic word_clk;

    sfc_clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_valid & working & to_payload & payload_space & hold_write == 2'(i)),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      hold_word[i] <= beat_data;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_array
    logic segment_clk;
    logic slice_clk;
    logic coord_clk;

    sfc_clock_gate u_segment_gate (
      .clk       (clk),
      .enable    (beat_valid & working & to_segment & !segment_count[1] & segment_write == 1'(i)),
      .scan_en   (scan_en),
      .gated_clk (segment_clk)
    );

    sfc_clock_gate u_slice_gate (
      .clk       (clk),
      .enable    (beat_valid & working & to_slice & slice_space & slice_write == 1'(i)),
      .scan_en   (scan_en),
      .gated_clk (slice_clk)
    );

    sfc_clock_gate u_coord_gate (
      .clk       (clk),
      .enable    (beat_valid & working & to_coord & coord_space & coord_write == 1'(i)),
      .scan_en   (scan_en),
      .gated_clk (coord_clk)
    );

    always_ff @(posedge segment_clk) begin
      segment_word[i] <= beat_data;
    end

    always_ff @(posedge slice_clk) begin
      slice_word[i] <= beat_data;
    end

    always_ff @(posedge coord_clk) begin
      coord_word[i] <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | start) begin
      hold_count <= 2'd0;
      hold_write <= 2'd0;
      hold_read <= 2'd0;
      segment_count <= 2'd0;
      segment_write <= 1'b0;
      slice_count <= 2'd0;
      slice_write <= 1'b0;
      coord_count <= 2'd0;
      coord_write <= 1'b0;
      coord_low <= 13'd0;
      coord_next <= 13'd1;
    end else begin
      if (accept & working & to_payload)
        hold_write <= hold_write == 2'(HOLD_DEPTH - 1) ? 2'd0 : hold_write + 2'd1;
      if (join_fire)
        hold_read <= hold_read == 2'(HOLD_DEPTH - 1) ? 2'd0 : hold_read + 2'd1;
      hold_count <= hold_count + {1'b0, accept & working & to_payload} - {1'b0, join_fire};

      if (accept & working & to_segment)
        segment_write <= !segment_write;
      segment_count <= segment_count + {1'b0, accept & working & to_segment} - {1'b0, segment_free};

      if (accept & working & to_slice)
        slice_write <= !slice_write;
      slice_count <= slice_count + {1'b0, accept & working & to_slice} - {1'b0, slice_free};

      if (accept & working & to_coord)
        coord_write <= !coord_write;
      coord_count <= coord_count + {1'b0, accept & working & to_coord} - {1'b0, coord_pop};
      if (coord_pop) begin
        coord_low <= coord_next;
        coord_next <= coord_next + 13'd1;
      end
    end
  end

  assign hold_valid = hold_count != 2'd0;
  assign hold_head = hold_word[hold_read];

  // segment pointer read, an aligned pair of values a cycle
  // an arriving beat goes straight to the read register when no older beat waits, to save a cycle of latency
  assign segment_bypass = segment_count == 2'd0;
  assign segment_load = working & pointer_mode & !segment_read_done & (!segment_bypass | (accept & to_segment)) & (!read_valid[0] | walk_take[0]) & (!read_valid[1] | walk_take[1]);
  assign segment_free = segment_load & (segment_index[2:1] == 2'd3 | value_last[0] | value_last[1]);

  always_comb begin
    for (int j = 0; j < 2; j++)
      segment_value[j] = segment_bypass ? beat_data[16 * {segment_index[2:1], 1'(j)} +: 16] : segment_word[segment_index[3]][{segment_index[2:1], 1'(j)}];
  end

  // the checks of a value are made as it is read, against the value before it
  assign value_last[0] = segment_index == segment_length;
  assign value_last[1] = {segment_index[15:1], 1'b1} == segment_length;
  assign value_first = segment_index == 16'd0;

  // the pair is read only when the walk frees both slots, and a second value left alone moves to the first slot
  always_ff @(posedge clk) begin
    if (!rst_n | start) begin
      segment_index <= 16'd0;
      segment_read_done <= 1'b0;
      read_valid <= 2'b00;
    end else if (segment_load) begin
      segment_index <= segment_index + 16'd2;
      segment_read_done <= value_last[0] | value_last[1];
      read_valid <= {!value_last[0], 1'b1};
    end else if (walk_take[0] & !walk_take[1] & read_valid[1]) begin
      read_valid <= 2'b01;
    end else if (walk_take[0]) begin
      read_valid <= 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      value_before <= 16'd0;
    end else if (segment_load) begin
      value_before <= segment_value[1];
    end
  end

  always_ff @(posedge clk) begin
    if (segment_load) begin
      read_value <= segment_value;
      read_last <= value_last;
      read_nonempty[0] <= !value_first & segment_value[0] != value_before;
      read_nonempty[1] <= segment_value[1] != segment_value[0];
      read_bad[0] <= value_first ? segment_value[0] != 16'd0 : (segment_value[0] < value_before | segment_value[0] > {4'd0, nnz} | (value_last[0] & segment_value[0] != {4'd0, nnz}));
      read_bad[1] <= segment_value[1] < segment_value[0] | segment_value[1] > {4'd0, nnz} | (value_last[1] & segment_value[1] != {4'd0, nnz});
    end else if (walk_take[0] & !walk_take[1]) begin
      read_value[0] <= read_value[1];
      read_last[0] <= read_last[1];
      read_nonempty[0] <= read_nonempty[1];
      read_bad[0] <= read_bad[1];
    end
  end

  // non-empty segments to the queue, up to two a cycle
  assign walk_bad = read_valid[0] & read_bad[0];

  assign coord_beat[0] = walk_index[15:3];
  assign coord_beat[1] = walk_index_next[15:3];
  assign coord_lost = coord_beat[0] < coord_low;
  assign coord_value[0] = coord_word[walk_index[3]][walk_index[2:0]];
  assign coord_value[1] = coord_word[walk_index_next[3]][walk_index_next[2:0]];

  always_comb begin
    for (int j = 0; j < 2; j++)
      coord_ok[j] = (coord_beat[j] == coord_low & coord_count != 2'd0) | (coord_beat[j] == coord_next & coord_count == 2'd2);
  end

  // The slice compares are registered against the walk count of the cycle before. They follow the slice step
  // and the slice pointer read, so that a fibre of the next slice is pushed without a wait.
  // slice_ahead[m] and outer_ahead[m] hold slice_end >= walk_count + m and outer_value >= walk_count + m.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      walk_offset[m] = walk_count + 17'(m);
      slice_reach[m] = {1'b0, slice_end} >= walk_offset[m];
      outer_reach[m] = {1'b0, outer_value} >= walk_offset[m];
      load_reach[m] = {1'b0, slice_read_value} >= walk_offset[m];
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      slice_ahead[m] <= slice_take ? outer_reach[m] : slice_reach[m];
      outer_ahead[m] <= slice_load ? load_reach[m] : outer_reach[m];
    end
    walk_moved <= walk_step;
  end

  // a fibre lies in the current slice or in the next one
  assign slice_ok[0] = slice_valid & slice_ahead[walk_moved];
  assign slice_ok[1] = slice_valid & slice_ahead[walk_moved + 2'd1];
  assign next_ok[0] = outer_valid & slice_started & outer_ahead[walk_moved];
  assign next_ok[1] = outer_valid & slice_started & outer_ahead[walk_moved + 2'd1];
  assign floor_ok[0] = walk_index >= slice_floor;
  assign floor_ok[1] = walk_index_next >= slice_floor;

  // the free space counts the pops of the same cycle
  // the second value waits for the first slot when its own order checks would fail
  assign walk_push_ok[0] = (queue_count != 3'(QUEUE_DEPTH) | pop0) & (!three_levels | ((slice_ok[0] | next_ok[0]) & coord_ok[0]));
  assign walk_push_ok[1] = (read_nonempty[0] ? queue_count < 3'(QUEUE_DEPTH - 1) | (queue_count != 3'(QUEUE_DEPTH) & pop0) | pop1 : queue_count != 3'(QUEUE_DEPTH) | pop0) & (!three_levels | ((slice_ok[1] | next_ok[1]) & coord_ok[1] & floor_ok[1]));
  assign walk_take[0] = working & read_valid[0] & !read_bad[0] & (!read_nonempty[0] | walk_push_ok[0]);
  assign walk_take[1] = walk_take[0] & read_valid[1] & !read_bad[1] & (!read_nonempty[1] | walk_push_ok[1]);
  assign walk_step = walk_take[1] ? 2'd2 : {1'b0, walk_take[0]};
  assign queue_push = walk_take & read_nonempty;
  assign segment_wait = !read_valid[0] & segment_count == 2'd0 & !segment_read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_count <= 17'd0;
      walk_index <= 16'hffff;
      walk_index_next <= 16'd0;
      walk_first <= 1'b1;
      walk_done <= 1'b1;
    end else if (start) begin
      walk_count <= 17'd0;
      walk_index <= 16'hffff;
      walk_index_next <= 16'd0;
      walk_first <= 1'b1;
      walk_done <= !(config_ndims[1] & beat_error == 2'b00);
    end else if (walk_take[0]) begin
      walk_count <= walk_take[1] ? walk_count + 17'd2 : walk_count + 17'd1;
      walk_index <= walk_take[1] ? walk_index_next + 16'd1 : walk_index_next;
      walk_index_next <= walk_take[1] ? walk_index_next + 16'd2 : walk_index_next + 16'd1;
      walk_first <= 1'b0;
      walk_done <= walk_take[1] ? read_last[1] : read_last[0];
    end
  end

  // a coordinate beat is released once the walk has passed it, or evicted while the walk waits for a pointer beat
  assign coord_free = coord_count != 2'd0 & !walk_first & coord_low < coord_beat[0];
  assign coord_evict = working & beat_valid & to_coord & coord_count == 2'd2 & segment_wait;
  assign coord_pop = working & (coord_free | coord_evict);

  // slice pointer read
  assign slice_bypass = slice_count == 2'd0;
  assign slice_load = working & three_levels & !slice_read_done & (!slice_bypass | (accept & to_slice)) & (!outer_valid | slice_take);
  assign slice_read_last = slice_read_index[2:0] == 3'd7 | slice_read_index == slice_length;
  assign slice_free = slice_load & slice_read_last;
  assign slice_read_value = slice_bypass ? beat_data[16 * slice_read_index[2:0] +: 16] : slice_word[slice_read_index[3]][slice_read_index[2:0]];

  always_ff @(posedge clk) begin
    if (!rst_n | start) begin
      slice_read_index <= 16'd0;
      slice_read_done <= 1'b0;
      outer_valid <= 1'b0;
    end else if (slice_load) begin
      slice_read_index <= slice_read_index + 16'd1;
      slice_read_done <= slice_read_index == slice_length;
      outer_valid <= 1'b1;
    end else if (slice_take) begin
      outer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_load) begin
      outer_value <= slice_read_value;
      outer_last <= slice_read_index == slice_length;
    end
  end

  // The slice walk follows the segment walk, and it steps in the cycle in which the segment walk leaves the slice.
  // While the segment walk waits for a pointer beat it is forced over its oldest beat, and fibres below the forced
  // slices must then be empty.
  assign slice_behind = !slice_ahead[walk_moved] | (walk_take[0] & !slice_ahead[walk_moved + 2'd1]);
  assign slice_normal = !slice_valid | slice_behind;
  assign slice_force = working & beat_valid & to_slice & slice_count == 2'd2 & segment_wait;
  assign slice_bad = outer_valid & (!slice_started ? outer_value != 16'd0 : (outer_value < slice_end | outer_value > slice_limit | (outer_last & outer_value != slice_limit)));
  assign slice_take = working & outer_valid & !slice_bad & (slice_normal | slice_force);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_started <= 1'b0;
      slice_valid <= 1'b0;
      slice_end <= 16'd0;
      slice_index <= 16'd0;
      slice_floor <= 16'd0;
      slice_done <= 1'b1;
    end else if (start) begin
      slice_started <= 1'b0;
      slice_valid <= 1'b0;
      slice_end <= 16'd0;
      slice_index <= 16'd0;
      slice_floor <= 16'd0;
      slice_done <= !(config_ndims == 2'd3 & beat_error == 2'b00);
    end else if (slice_take) begin
      slice_started <= 1'b1;
      slice_valid <= slice_started;
      slice_end <= outer_value;
      slice_done <= outer_last;
      if (slice_valid)
        slice_index <= slice_index + 16'd1;
      if (slice_valid & !slice_normal)
        slice_floor <= slice_end;
    end
  end

  // segment queue, head first
  assign next_index = slice_index + {15'd0, slice_valid};
  assign push_outer[0] = three_levels ? (slice_ok[0] ? slice_index : next_index) : walk_index;
  assign push_outer[1] = three_levels ? (slice_ok[1] ? slice_index : next_index) : walk_index_next;

  // the write slots are decoded from the count for each number of pops, so that the late pops only select
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++)
      queue_write_at[i] = pop1 ? queue_count == 3'(i + 2) : (pop0 ? queue_count == 3'(i + 1) : queue_count == 3'(i));
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_push[0] & queue_write_at[i]) begin
        queue_end[i] <= read_value[0][11:0];
        queue_outer[i] <= push_outer[0];
        queue_middle[i] <= coord_value[0];
      end else if (queue_push[1] & (queue_push[0] ? i != 0 & queue_write_at[(i + QUEUE_DEPTH - 1) % QUEUE_DEPTH] : queue_write_at[i])) begin
        queue_end[i] <= read_value[1][11:0];
        queue_outer[i] <= push_outer[1];
        queue_middle[i] <= coord_value[1];
      end else if (pop0) begin
        queue_end[i] <= pop1 ? queue_end[(i + 2) % QUEUE_DEPTH] : queue_end[(i + 1) % QUEUE_DEPTH];
        queue_outer[i] <= pop1 ? queue_outer[(i + 2) % QUEUE_DEPTH] : queue_outer[(i + 1) % QUEUE_DEPTH];
        queue_middle[i] <= pop1 ? queue_middle[(i + 2) % QUEUE_DEPTH] : queue_middle[(i + 1) % QUEUE_DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | start)
      queue_count <= 3'd0;
    else
      queue_count <= queue_count + {2'd0, queue_push[0]} + {2'd0, queue_push[1]} - {1'b0, queue_pop};
  end

  // labels of one payload beat, each entry from one of the three head segments
  assign have0 = queue_count != 3'd0;
  assign have1 = queue_count >= 3'd2;
  assign have2 = queue_count >= 3'd3;
  assign label_active = groups_left != 10'd0;
  assign pending_any = pending != 4'd0;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      below0[k] = {1'b0, group, 2'(k)} < queue_end[0];
      below1[k] = {1'b0, group, 2'(k)} < queue_end[1];
      below2[k] = {1'b0, group, 2'(k)} < queue_end[2];
    end
  end

  assign take0 = pending & {4{have0}} & below0;
  assign take1 = pending & {4{have1}} & ~below0 & below1;
  assign take2 = pending & {4{have2}} & ~below1 & below2;
  // group_end is the entry after the group's last slot, and a segment that ends there is popped with the group
  assign covered = !pointer_mode | !pending_any | (have0 & queue_end[0] >= group_end) | (have1 & queue_end[1] >= group_end) | (have2 & queue_end[2] >= group_end);
  assign out_free = !out_valid | join_fire;
  assign label_advance = working & label_active & covered & out_free;
  assign pop0 = working & label_active & pointer_mode & pending_any & have0 & queue_end[0] <= group_end;
  assign pop1 = pop0 & have1 & queue_end[1] <= group_end;
  assign queue_pop = {pop0 & pop1, pop0 & !pop1};
  assign label_progress = label_active & ((pointer_mode & pending_any & have0) | ((!pointer_mode | !pending_any) & out_free));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      label_outer[k] = take0[k] ? queue_outer[0] : (take1[k] ? queue_outer[1] : (take2[k] ? queue_outer[2] : part_outer[k]));
      label_middle[k] = take0[k] ? queue_middle[0] : (take1[k] ? queue_middle[1] : (take2[k] ? queue_middle[2] : part_middle[k]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      groups_left <= 10'd0;
      group_final <= 1'b0;
      pending <= 4'd0;
      out_valid <= 1'b0;
    end else if (start) begin
      groups_left <= beat_error == 2'b00 ? config_groups : 10'd0;
      group_final <= config_groups == 10'd1;
      pending <= config_groups == 10'd1 ? config_final_mask : 4'b1111;
      out_valid <= 1'b0;
    end else begin
      if (label_advance) begin
        groups_left <= groups_left - 10'd1;
        group_final <= groups_left == 10'd2;
        pending <= groups_left == 10'd2 ? final_mask : 4'b1111;
      end else if (working & label_active) begin
        pending <= pending & ~(take0 | take1 | take2);
      end
      if (label_advance)
        out_valid <= 1'b1;
      else if (join_fire)
        out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      group <= 9'd0;
      group_end <= config_groups == 10'd1 ? config_nnz : 12'd4;
    end else if (label_advance) begin
      group <= group + 9'd1;
      group_end <= groups_left == 10'd2 ? nnz : group_end + 12'd4;
    end
    part_outer <= label_outer;
    part_middle <= label_middle;
    if (label_advance) begin
      out_outer <= label_outer;
      out_middle <= label_middle;
      out_mask <= group_final ? final_mask : 4'b1111;
    end
  end

  // entry e of the tile to lane e mod 4
  assign lane_free = ~lane_valid | lane_ready;
  assign join_fire = working & out_valid & hold_valid & ((lane_free | ~out_mask) == 4'b1111);
  assign entry_load = {4{join_fire}} & out_mask;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      entry[k] = {key_field(field2, out_outer[k], out_middle[k], hold_head[32 * k + 16 +: 16]),
                  key_field(field1, out_outer[k], out_middle[k], hold_head[32 * k + 16 +: 16]),
                  key_field(field0, out_outer[k], out_middle[k], hold_head[32 * k + 16 +: 16]),
                  hold_head[32 * k +: 16]};
    end
  end

  assign last_load = {4{ending}} & ~last_done & lane_free;

  for (genvar k = 0; k < 4; k++) begin : g_entry
    sfc_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      lane_data[64 * k +: 64] <= entry[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 4'd0;
      lane_last <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (entry_load[k] | last_load[k]) begin
          lane_valid[k] <= 1'b1;
          lane_last[k] <= last_load[k];
        end else if (lane_ready[k]) begin
          lane_valid[k] <= 1'b0;
        end
      end
    end
  end

  // tile end and errors
  assign done_all = last_seen & (drop | (walk_done & slice_done & !label_active & !out_valid & !hold_valid));

  // no progress, no lane holding an entry and a waiting or ended stream mean a broken order
  assign progress = accept | segment_load | walk_take[0] | slice_load | slice_take | coord_pop | label_progress | join_fire;
  assign blocked = (beat_valid & !beat_ready) | (last_seen & !done_all);
  assign stuck = working & !progress & lane_valid == 4'd0 & blocked;

  assign order_fault = working & (stuck_seen | (accept & beat_kind != KIND_CONFIG & beat_error[1]) | (read_valid[0] & !walk_bad & three_levels & read_nonempty[0] & (coord_lost | !floor_ok[0])));
  assign pointer_fault = working & (walk_bad | slice_bad);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      ending <= 1'b0;
      drop <= 1'b0;
      last_seen <= 1'b0;
      stuck_seen <= 1'b0;
      last_done <= 4'd0;
      error_config <= 1'b0;
      error_order <= 1'b0;
      error_pointer <= 1'b0;
      tile_ndims <= 2'd1;
    end else if (start) begin
      active <= 1'b1;
      ending <= 1'b0;
      drop <= beat_error != 2'b00;
      last_seen <= beat_last;
      stuck_seen <= 1'b0;
      last_done <= 4'd0;
      error_config <= beat_error[0];
      error_order <= beat_error[1];
      error_pointer <= 1'b0;
      tile_ndims <= beat_error == 2'b00 ? config_ndims : 2'd1;
    end else begin
      stuck_seen <= stuck;
      if (accept & active & beat_last)
        last_seen <= 1'b1;
      if (order_fault)
        error_order <= 1'b1;
      if (pointer_fault)
        error_pointer <= 1'b1;
      if (order_fault | pointer_fault)
        drop <= 1'b1;
      if (active & !ending & done_all)
        ending <= 1'b1;
      if (ending) begin
        last_done <= last_done | last_load;
        if ((last_done | last_load) == 4'b1111) begin
          active <= 1'b0;
          ending <= 1'b0;
        end
      end
    end
  end

  assign tile_error = {error_pointer, error_order, error_config};

endmodule
