`timescale 1ns/1ps

module sfc_tb;

  localparam int IN_DEPTH = 16384;
  localparam int EXP_DEPTH = 4096;
  localparam int PAY_DEPTH = 32768;
  localparam int TILE_WORDS = 4096;
  localparam int RECORD = 24;
  localparam int CAPTURE_DEPTH = 1024;

  // tile record fields, as written by model/gen_cases.py
  localparam int IN_START = 0;
  localparam int IN_COUNT = 1;
  localparam int EXP_START = 2;
  localparam int CRD0_BEATS = 3;
  localparam int PAY_START = 7;
  localparam int PAY_SLOTS = 8;
  localparam int MASK = 10;
  localparam int CHECKS = 11;
  localparam int N0 = 12;
  localparam int N1 = 13;
  localparam int PAY_BEATS = 15;
  localparam int LABEL = 16;

  localparam int CHECK_FULL = 1;
  localparam int CHECK_N0_LIMIT = 2;
  localparam int CHECK_N1_LIMIT = 4;
  localparam int CHECK_TRAILER_ALONE = 8;

  localparam int KIND_PAYLOAD = 1;
  localparam int KIND_PTR0 = 4;
  localparam int KIND_PTR1 = 5;
  localparam int KIND_TRAILER = 6;

  localparam longint TCK_HALF_PS = 10000;
  localparam longint TCK_PERIOD_PS = 20000;
  localparam logic [31:0] IDCODE_VALUE = 32'h15FC_0001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [19:0] ALL_MACROS = 20'hF_FFFF;
  localparam int BIST_WAIT_CYCLES = 2700;
  localparam longint TILE_CYCLE_LIMIT = 6400;

  // The workload tiles are held to their exact totals, because a lane that loses one cycle in a merge
  // pass shows nowhere else. The totals are those that +test=workload printed (signoff run
  // signoff/sfc_top.toml --only design,bench) and must be taken again whenever the cases are generated
  // or the datapath's timing changes.
  localparam longint WORKLOAD_CYCLES [4] = '{5283, 5515, 5312, 5341};

  // Load and whole-tile limits of the rate cases, in their order, 0 for none (Sailing-SFC interface,
  // Rate). A tile whose rows or fibres all hold two entries or more loads in its beat count. The tile
  // of 30,000 fibres is held to its 3,750 crd1 beats and a fibre walk of two pointer values a cycle,
  // and the tile of one-entry rows to the row walk's 1,025 cycles for 2,049 pointer values.
  localparam longint RATE_LOAD_LIMIT [5] = '{127, 205, 835, 18770, 1025};
  localparam longint RATE_TILE_LIMIT [5] = '{0, 0, 5700, 0, 0};

  logic clk = 1'b0;
  logic rst_n;
  logic [127:0] s_axis_tdata = '0;
  logic [2:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [7:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic jtag_tck = 1'b0;
  logic jtag_tms = 1'b0;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;
  logic jtag_tdo_en;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings

  string test_name = "workload";
  string case_name;
  int unsigned seed = 1;
  real period = 1.0;
  longint period_ps = 1000;
  longint first_edge_ps = 500;
  longint tck_base_ps = 0;
  logic [19:0] stuck_mask = '0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    period_ps = longint'(period * 1000.0);
    first_edge_ps = period_ps / 2;
    forever begin
      #(first_edge_ps / 1000.0);
      clk = 1'b1;
      #((period_ps - first_edge_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic wait_until_ps(input longint when);
    longint now;
    now = now_ps();
    if (when > now)
      #((when - now) / 1000.0);
  endtask

  // next clk rising edge at or after a time
  function automatic longint edge_at_or_after(input longint when);
    longint edges;
    if (when <= first_edge_ps)
      return first_edge_ps;
    edges = (when - first_edge_ps + period_ps - 1) / period_ps;
    return first_edge_ps + edges * period_ps;
  endfunction

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endfunction

  // pseudo-random numbers, one stream per process so runs repeat exactly

  logic [31:0] gap_random;
  logic [31:0] ready_random;
  logic [31:0] main_random;

  function automatic logic [31:0] scramble(input logic [31:0] value);
    logic [31:0] next;
    next = value;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  function automatic int unsigned gap_draw(input int unsigned range);
    gap_random = scramble(gap_random);
    return gap_random % range;
  endfunction

  function automatic int unsigned ready_draw(input int unsigned range);
    ready_random = scramble(ready_random);
    return ready_random % range;
  endfunction

  function automatic int unsigned test_draw(input int unsigned range);
    main_random = scramble(main_random);
    return main_random % range;
  endfunction

  // cases

  logic [131:0] in_mem [IN_DEPTH];
  logic [135:0] exp_mem [EXP_DEPTH];
  logic [32:0] pay_mem [PAY_DEPTH];
  logic [31:0] tile_mem [TILE_WORDS];
  int first_beat_tile [IN_DEPTH];
  bit tile_started [TILE_WORDS];
  int tile_count;

  function automatic int field(input int tile, input int index);
    return int'(tile_mem[1 + tile * RECORD + index]);
  endfunction

  function automatic string label_of(input int tile);
    logic [255:0] text;
    for (int word = 0; word < 8; word++)
      text[255 - 32 * word -: 32] = tile_mem[1 + tile * RECORD + LABEL + word];
    while (text[7:0] == " ")
      text = text >> 8;
    return $sformatf("%0s", text);
  endfunction

  task automatic load_cases(input string name);
    string prefix;
    prefix = {"tests/cases/", name};
    $readmemh({prefix, ".in.hex"}, in_mem);
    $readmemh({prefix, ".exp.hex"}, exp_mem);
    $readmemh({prefix, ".pay.hex"}, pay_mem);
    $readmemh({prefix, ".tiles.hex"}, tile_mem);
    tile_count = int'(tile_mem[0]);
    if (tile_count < 1 || 1 + tile_count * RECORD > TILE_WORDS)
      fail($sformatf("case file %s.tiles.hex holds no usable tile table", prefix));
    for (int beat = 0; beat < IN_DEPTH; beat++)
      first_beat_tile[beat] = -1;
    for (int tile = 0; tile < TILE_WORDS; tile++)
      tile_started[tile] = 0;
    clear_capture();
    for (int tile = 0; tile < tile_count; tile++)
      first_beat_tile[field(tile, IN_START)] = tile;
  endtask

  // stream engine: read stream driver, write stream monitor and checker

  bit engine_on = 0;
  int feed_next = 0;
  int feed_end = 0;
  bit bus_busy = 0;
  int bus_index = 0;
  int gap_left = 0;
  int gap_percent = 0;
  int long_gap_percent = 0;
  int ready_mode = 0;
  int ready_low_percent = 0;
  int stall_left = 0;
  int long_stalls = 0;
  bit ports_closed = 0;
  bit reset_window = 0;
  bit bist_closed = 0;
  int inflight [$];
  int tiles_checked = 0;
  int tiles_aborted = 0;
  longint accepted_beats = 0;
  longint written_beats = 0;
  longint written_payload_beats = 0;
  longint tile_config_cycle [$];
  longint first_config_cycle = -1;
  longint last_trailer_cycle = 0;
  longint tile_load_cycles [TILE_WORDS];
  longint tile_total_cycles [TILE_WORDS];
  longint tile_drain_cycles [TILE_WORDS];
  longint first_payload_cycle = 0;
  longint last_payload_cycle = 0;
  logic [127:0] captured [1:5][CAPTURE_DEPTH];
  int captured_count [1:5];
  int capture_phase = 0;
  bit stall_seen = 0;
  logic [127:0] stall_data;
  logic [7:0] stall_user;
  logic stall_last;

  function automatic void clear_capture();
    for (int kind = 1; kind <= 5; kind++)
      captured_count[kind] = 0;
    capture_phase = 0;
  endfunction

  function automatic int phase_of(input int kind);
    if (kind == KIND_PTR0)
      return 1;
    if (kind == KIND_PTR1)
      return 2;
    if (kind == KIND_TRAILER)
      return 3;
    return 0;
  endfunction

  function automatic logic [31:0] captured_slot(input int index);
    logic [127:0] beat;
    beat = captured[KIND_PAYLOAD][index / 4];
    return beat[32 * (index % 4) +: 32];
  endfunction

  function automatic void check_tile(input int tile, input logic [127:0] trailer, input logic [7:0] tuser);
    int checks;
    int expected_index;
    int slots;
    int start;
    int unsigned group [$];
    logic [3:0] mask;
    string name;

    checks = field(tile, CHECKS);
    name = $sformatf("tile %0d (%s)", tile, label_of(tile));
    mask = trailer[51:48];
    if (tuser[7:4] != mask)
      fail($sformatf("%s: trailer error field %h differs from tuser %h", name, mask, tuser[7:4]));
    if (mask != 4'(field(tile, MASK)))
      fail($sformatf("%s: error mask %h, expected %h", name, mask, field(tile, MASK)));
    if ((checks & CHECK_TRAILER_ALONE) != 0)
      for (int kind = 1; kind <= 5; kind++)
        if (captured_count[kind] != 0)
          fail($sformatf("%s: %0d beats of kind %0d before a trailer that must stand alone",
                         name, captured_count[kind], kind));
    if ((checks & CHECK_N0_LIMIT) != 0 && trailer[24:16] != 9'd256)
      fail($sformatf("%s: n0 %0d after a segment error, expected 256", name, trailer[24:16]));
    if ((checks & CHECK_N1_LIMIT) != 0 && trailer[40:32] != 9'd256)
      fail($sformatf("%s: n1 %0d after a segment error, expected 256", name, trailer[40:32]));

    if ((checks & CHECK_FULL) != 0) begin
      slots = field(tile, PAY_SLOTS);
      if (trailer[11:0] != 12'(slots) || trailer[24:16] != 9'(field(tile, N0)) ||
          trailer[40:32] != 9'(field(tile, N1)))
        fail($sformatf("%s: trailer counts %0d/%0d/%0d, expected %0d/%0d/%0d", name, trailer[11:0],
                       trailer[24:16], trailer[40:32], slots, field(tile, N0), field(tile, N1)));

      expected_index = field(tile, EXP_START);
      for (int kind = 2; kind <= 5; kind++) begin
        if (captured_count[kind] != field(tile, CRD0_BEATS + kind - 2))
          fail($sformatf("%s: %0d beats of kind %0d, expected %0d", name, captured_count[kind], kind,
                         field(tile, CRD0_BEATS + kind - 2)));
        for (int beat = 0; beat < captured_count[kind]; beat++) begin
          if (captured[kind][beat] != exp_mem[expected_index][127:0])
            fail($sformatf("%s: kind %0d beat %0d is %h, expected %h", name, kind, beat,
                           captured[kind][beat], exp_mem[expected_index][127:0]));
          expected_index++;
        end
      end

      if (captured_count[KIND_PAYLOAD] != field(tile, PAY_BEATS))
        fail($sformatf("%s: %0d payload beats, expected %0d", name, captured_count[KIND_PAYLOAD],
                       field(tile, PAY_BEATS)));
      for (int index = slots; index < 4 * captured_count[KIND_PAYLOAD]; index++)
        if (captured_slot(index) != '0)
          fail($sformatf("%s: unused payload slot %0d is %h", name, index, captured_slot(index)));

      // entries with equal keys compare as a multiset
      start = 0;
      for (int index = 1; index <= slots; index++) begin
        if (index == slots || pay_mem[field(tile, PAY_START) + index][32]) begin
          group.delete();
          for (int member = start; member < index; member++)
            group.push_back(captured_slot(member));
          group.sort();
          for (int member = start; member < index; member++)
            if (group[member - start] != pay_mem[field(tile, PAY_START) + member][31:0])
              fail($sformatf("%s: payload entries %0d to %0d differ, entry %0d is %h, expected %h",
                             name, start, index - 1, member, group[member - start],
                             pay_mem[field(tile, PAY_START) + member][31:0]));
          start = index;
        end
      end
    end

    $display("%s: mask %h entries %0d n0 %0d n1 %0d, %0s, %0d cycles", name, mask, trailer[11:0],
             trailer[24:16], trailer[40:32], (checks & CHECK_FULL) != 0 ? "data checked" : "framing checked",
             cycle - tile_config_cycle[0]);
  endfunction

  bit trace = 0;

  function automatic void write_beat(input logic [127:0] data, input logic [7:0] tuser, input logic last);
    int kind;
    kind = int'(tuser[2:0]);
    written_beats++;
    if (trace)
      $display("%0d: write kind %0d last %b data %h", cycle, kind, last, data);
    if (inflight.size() == 0)
      fail($sformatf("write stream beat of kind %0d with no tile in progress", kind));
    if (tuser[3] || kind < 1 || kind > 6)
      fail($sformatf("write stream tuser %h", tuser));
    if (kind != KIND_TRAILER && tuser[7:4] != 4'h0)
      fail($sformatf("error bits %h on a beat of kind %0d", tuser[7:4], kind));
    if (last != (kind == KIND_TRAILER))
      fail($sformatf("tlast %0d on a beat of kind %0d", last, kind));
    if (phase_of(kind) < capture_phase)
      fail($sformatf("tile %0d: beat of kind %0d after a later kind", inflight[0], kind));
    capture_phase = phase_of(kind);
    if (kind == KIND_PAYLOAD) begin
      written_payload_beats++;
      if (captured_count[KIND_PAYLOAD] == 0)
        first_payload_cycle = cycle;
      last_payload_cycle = cycle;
    end
    if (kind == KIND_TRAILER) begin
      tile_total_cycles[inflight[0]] = cycle - tile_config_cycle[0];
      tile_drain_cycles[inflight[0]] = captured_count[KIND_PAYLOAD] == 0 ? 0 : last_payload_cycle - first_payload_cycle;
      check_tile(inflight[0], data, tuser);
      void'(inflight.pop_front());
      void'(tile_config_cycle.pop_front());
      tiles_checked++;
      last_trailer_cycle = cycle;
      clear_capture();
    end else begin
      if (captured_count[kind] >= CAPTURE_DEPTH)
        fail($sformatf("tile %0d: more than %0d beats of kind %0d", inflight[0], CAPTURE_DEPTH, kind));
      captured[kind][captured_count[kind]] = data;
      captured_count[kind]++;
    end
  endfunction

  function automatic void accept_beat(input int index);
    int tile;
    tile = first_beat_tile[index];
    accepted_beats++;
    if (trace)
      $display("%0d: read beat %0d kind %0d last %b tile %0d", cycle, index, in_mem[index][130:128],
               in_mem[index][131], tile);
    if (bist_closed)
      fail("read stream beat accepted while BIST runs");
    if (tile >= 0) begin
      if (in_mem[index][130:128] == 3'd0 && inflight.size() != 0)
        fail($sformatf("configuration beat of tile %0d accepted before the trailer of tile %0d",
                       tile, inflight[0]));
      inflight.push_back(tile);
      tile_started[tile] = 1;
      tile_accept_cycle[tile] = cycle;
      tile_config_cycle.push_back(cycle);
      if (first_config_cycle < 0)
        first_config_cycle = cycle;
    end
    if (in_mem[index][131] && inflight.size() != 0)
      tile_load_cycles[inflight[$]] = cycle - tile_accept_cycle[inflight[$]] + 1;
  endfunction

  always @(posedge clk) begin
    if (engine_on) begin
      if (ports_closed && ((s_axis_tvalid && s_axis_tready) || m_axis_tvalid))
        fail("a stream port moved while the core reset holds it closed");
      if (stall_seen && !reset_window &&
          (!m_axis_tvalid || m_axis_tdata != stall_data || m_axis_tuser != stall_user || m_axis_tlast != stall_last))
        fail("write stream beat changed while it waited for ready");
      stall_seen = m_axis_tvalid && !m_axis_tready;
      stall_data = m_axis_tdata;
      stall_user = m_axis_tuser;
      stall_last = m_axis_tlast;
      if (m_axis_tvalid && m_axis_tready)
        write_beat(m_axis_tdata, m_axis_tuser, m_axis_tlast);

      if (s_axis_tvalid && s_axis_tready) begin
        accept_beat(bus_index);
        bus_busy = 0;
      end
      if (!bus_busy) begin
        if (gap_left > 0)
          gap_left--;
        else if (feed_next < feed_end) begin
          bus_index = feed_next;
          feed_next++;
          bus_busy = 1;
          if (int'(gap_draw(100)) < gap_percent)
            gap_left = 1 + int'(gap_draw(3));
          if (int'(gap_draw(1000)) < long_gap_percent)
            gap_left = 20 + int'(gap_draw(200));
        end
      end
      s_axis_tvalid <= bus_busy;
      s_axis_tdata <= bus_busy ? in_mem[bus_index][127:0] : '0;
      s_axis_tuser <= bus_busy ? in_mem[bus_index][130:128] : '0;
      s_axis_tlast <= bus_busy ? in_mem[bus_index][131] : 1'b0;

      if (ready_mode == 0)
        m_axis_tready <= 1'b1;
      else begin
        if (stall_left > 0)
          stall_left--;
        else if (ready_mode == 2 && ready_draw(1500) == 0) begin
          stall_left = 200 + int'(ready_draw(1300));
          long_stalls++;
        end
        m_axis_tready <= stall_left == 0 && int'(ready_draw(100)) >= ready_low_percent;
      end

      if (cycle % 97 == 0)
        scan_in <= 16'(ready_draw(65536));
    end
  end

  // port timing monitors

  bit edge_checks_on = 0;

  always @(s_axis_tready or m_axis_tvalid)
    if (edge_checks_on && (now_ps() - first_edge_ps) % period_ps != 0)
      fail($sformatf("s_axis_tready/m_axis_tvalid changed %0d ps after a clk edge",
                     (now_ps() - first_edge_ps) % period_ps));

  always @(scan_out or scan_en)
    if (edge_checks_on && !scan_en && scan_out != '0)
      fail($sformatf("scan_out %h while scan_en is low", scan_out));

  // feeding tiles

  task automatic feed_tiles(input int first, input int count);
    int last;
    last = first + count - 1;
    @(negedge clk);
    feed_next = field(first, IN_START);
    feed_end = field(last, IN_START) + field(last, IN_COUNT);
  endtask

  // presents the tile's first beat at the next edge, dropping a beat that a reset left on the bus
  task automatic restart_feed(input int first, input int count);
    int last;
    last = first + count - 1;
    bus_busy = 0;
    gap_left = 0;
    feed_next = field(first, IN_START);
    feed_end = field(last, IN_START) + field(last, IN_COUNT);
  endtask

  task automatic wait_tiles(input int target, input int limit_cycles);
    longint start;
    start = cycle;
    while (tiles_checked < target) begin
      @(negedge clk);
      if (cycle - start > longint'(limit_cycles))
        fail($sformatf("tile %0d did not finish within %0d cycles (%0d beats accepted, %0d written)",
                       tiles_checked, limit_cycles, accepted_beats, written_beats));
    end
  endtask

  task automatic run_tiles(input int first, input int count);
    int target;
    target = tiles_checked + count;
    feed_tiles(first, count);
    wait_tiles(target, 12000 * count + 20000);
  endtask

  task automatic wait_accepted(input longint target, input int limit_cycles);
    longint start;
    start = cycle;
    while (accepted_beats < target) begin
      @(negedge clk);
      if (cycle - start > longint'(limit_cycles))
        fail($sformatf("read stream stuck at beat %0d", accepted_beats));
    end
  endtask

  task automatic wait_written(input longint target, input int limit_cycles);
    longint start;
    start = cycle;
    while (written_beats < target) begin
      @(negedge clk);
      if (cycle - start > longint'(limit_cycles))
        fail($sformatf("write stream stuck at beat %0d", written_beats));
    end
  endtask

  // core reset of a given length, falling 0.9 of a period after a clk edge at or after a time

  longint tile_accept_cycle [TILE_WORDS];

  task automatic core_reset_at(input longint when, input int low_cycles, input int next_tile);
    longint fall;
    longint sample_before;
    longint sample_after;
    logic [1:0] ports_before;
    logic [1:0] ports_after;
    int closed_edge;
    longint release_cycle;

    fall = edge_at_or_after(when - (period_ps * 9) / 10) + (period_ps * 9) / 10;
    wait_until_ps(fall);
    rst_n = 1'b0;
    reset_window = 1;
    closed_edge = 0;
    for (int edge_number = 1; edge_number <= low_cycles + 3; edge_number++) begin
      sample_before = fall + period_ps / 10 + longint'(edge_number) * period_ps - period_ps - period_ps / 20;
      sample_after = sample_before + period_ps / 10;
      wait_until_ps(sample_before);
      ports_before = {s_axis_tready, m_axis_tvalid};
      wait_until_ps(sample_after);
      ports_after = {s_axis_tready, m_axis_tvalid};
      if (closed_edge == 0 && ports_after == 2'b00)
        closed_edge = edge_number;
      if (edge_number >= 3 && ports_after != 2'b00)
        fail($sformatf("ports open after clk edge %0d of a core reset (tready %b tvalid %b, before it %b %b)",
                       edge_number, ports_after[1], ports_after[0], ports_before[1], ports_before[0]));
      if (edge_number == 3) begin
        ports_closed = 1;
        if (inflight.size() != 0) begin
          tiles_aborted += inflight.size();
          $display("core reset aborts tile %0d after %0d written beats", inflight[0],
                   captured_count[1] + captured_count[2] + captured_count[3] + captured_count[4] + captured_count[5]);
        end
        inflight.delete();
        tile_config_cycle.delete();
        clear_capture();
      end
      if (edge_number == low_cycles) begin
        wait_until_ps(fall + low_cycles * period_ps);
        rst_n = 1'b1;
      end
      // the next tile follows once the ports have closed, because a beat taken before belongs to the lost tile
      if (edge_number == (low_cycles < 3 ? 3 : low_cycles) && next_tile >= 0)
        restart_feed(next_tile, 1);
    end
    ports_closed = 0;
    reset_window = 0;

    // the ports may open from release edge 4
    release_cycle = cycle;
    if (next_tile >= 0) begin
      while (!tile_started[next_tile]) begin
        @(negedge clk);
        if (cycle - release_cycle > 400)
          fail("read stream did not open within 400 cycles of a core reset");
      end
      $display("core reset of %0d cycles: ports closed at edge %0d, tile %0d accepted at release edge %0d",
               low_cycles, closed_edge, next_tile, tile_accept_cycle[next_tile] - release_cycle + 4);
    end else
      $display("core reset of %0d cycles: ports closed at edge %0d", low_cycles, closed_edge);
  endtask

  // test access port

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR,
    UPDATE_DR, SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TEST_LOGIC_RESET;
  int tms_high_run = 0;
  bit tap_known = 0;
  logic [3:0] current_ir = IR_IDCODE;
  longint last_tck_rise_ps = 0;
  longint last_capture_ps = 0;
  longint last_update_ps = 0;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
      default: return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  always @(posedge jtag_tck) begin
    tms_high_run = jtag_tms ? tms_high_run + 1 : 0;
    if (tms_high_run >= 5) begin
      tap_known = 1;
      tap_state = TEST_LOGIC_RESET;
    end else
      tap_state = tap_next(tap_state, jtag_tms);
  end

  always @(negedge jtag_tck)
    if (tap_known && edge_checks_on) begin
      if (jtag_tdo_en !== (tap_state == SHIFT_DR || tap_state == SHIFT_IR))
        fail($sformatf("jtag_tdo_en %b in TAP state %s", jtag_tdo_en, tap_state.name()));
      if (tap_state != SHIFT_DR && tap_state != SHIFT_IR && jtag_tdo !== 1'b0)
        fail($sformatf("jtag_tdo %b outside the shift states (%s)", jtag_tdo, tap_state.name()));
    end

  // one TCK cycle on a fixed 20 ns grid; TMS and TDI change at the falling edge
  bit tck_pending = 0;
  logic tck_next_tms;
  logic tck_next_tdi;
  logic tck_sampled_tdo;

  initial forever begin
    longint now;
    longint rise;
    wait (tck_pending);
    now = now_ps();
    rise = tck_base_ps + ((now + TCK_HALF_PS - tck_base_ps + TCK_PERIOD_PS - 1) / TCK_PERIOD_PS) * TCK_PERIOD_PS;
    wait_until_ps(rise - TCK_HALF_PS);
    jtag_tms = tck_next_tms;
    jtag_tdi = tck_next_tdi;
    wait_until_ps(rise);
    tck_sampled_tdo = jtag_tdo;
    jtag_tck = 1'b1;
    last_tck_rise_ps = rise;
    wait_until_ps(rise + TCK_HALF_PS);
    jtag_tck = 1'b0;
    tck_pending = 0;
  end

  task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
    tck_next_tms = tms;
    tck_next_tdi = tdi;
    tck_pending = 1;
    wait (!tck_pending);
    tdo = tck_sampled_tdo;
  endtask

  task automatic idle_cycles(input int cycles);
    logic tdo;
    repeat (cycles) tck_cycle(1'b0, 1'b0, tdo);
  endtask

  task automatic reset_cycles();
    logic tdo;
    repeat (5) tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    current_ir = IR_IDCODE;
  endtask

  task automatic ir_cycles(input logic [3:0] code, input bit pause);
    logic tdo;
    logic [3:0] captured_ir;
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    for (int bit_number = 0; bit_number < 4; bit_number++) begin
      if (pause && bit_number == 2) begin
        tck_cycle(1'b1, code[bit_number], tdo);
        captured_ir[bit_number] = tdo;
        tck_cycle(1'b0, 1'b0, tdo);
        tck_cycle(1'b0, 1'b0, tdo);
        tck_cycle(1'b1, 1'b0, tdo);
        tck_cycle(1'b0, 1'b0, tdo);
        continue;
      end
      tck_cycle(bit_number == 3, code[bit_number], tdo);
      captured_ir[bit_number] = tdo;
    end
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    if (captured_ir != IR_CAPTURE)
      fail($sformatf("instruction register captured %b, expected 0101", captured_ir));
    current_ir = code;
  endtask

  task automatic select_ir(input logic [3:0] code);
    if (current_ir != code)
      ir_scan(code, 0);
  endtask

  task automatic dr_cycles(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    last_capture_ps = last_tck_rise_ps;
    for (int bit_number = 0; bit_number < length; bit_number++) begin
      tck_cycle(bit_number == length - 1, data_in[bit_number], tdo);
      data_out[bit_number] = tdo;
      if (bit_number == length - 2)
        -> before_exit;
    end
    tck_cycle(1'b1, 1'b0, tdo);
    last_update_ps = last_tck_rise_ps;
    tck_cycle(1'b0, 1'b0, tdo);
  endtask

  event before_exit;

  // every TAP operation runs in this one process, so that the scan sequences are built once
  localparam int OP_IDLE = 0;
  localparam int OP_RESET = 1;
  localparam int OP_IR = 2;
  localparam int OP_DR = 3;

  bit op_pending = 0;
  int op_kind;
  int op_length;
  bit op_pause;
  logic [63:0] op_data;
  logic [63:0] op_result;

  initial forever begin
    wait (op_pending);
    case (op_kind)
      OP_IDLE: idle_cycles(op_length);
      OP_RESET: reset_cycles();
      OP_IR: ir_cycles(op_data[3:0], op_pause);
      default: dr_cycles(op_length, op_data, op_result);
    endcase
    op_pending = 0;
  end

  task automatic tap_operation(input int kind, input int length, input logic [63:0] data, input bit pause,
                               output logic [63:0] result);
    op_kind = kind;
    op_length = length;
    op_data = data;
    op_pause = pause;
    op_pending = 1;
    wait (!op_pending);
    result = op_result;
  endtask

  task automatic tck_idle(input int cycles);
    logic [63:0] unused;
    tap_operation(OP_IDLE, cycles, '0, 0, unused);
  endtask

  task automatic tap_reset();
    logic [63:0] unused;
    tap_operation(OP_RESET, 0, '0, 0, unused);
  endtask

  task automatic ir_scan(input logic [3:0] code, input bit pause);
    logic [63:0] unused;
    tap_operation(OP_IR, 4, 64'(code), pause, unused);
  endtask

  task automatic dr_scan(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_operation(OP_DR, length, data_in, 0, data_out);
  endtask

  task automatic read_idcode(input string where);
    logic [63:0] value;
    select_ir(IR_IDCODE);
    dr_scan(32, 64'(test_draw(32'hFFFF_FFFF)), value);
    if (value[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE %h %s, expected %h", value[31:0], where, IDCODE_VALUE));
  endtask

  task automatic write_ctrl(input logic run, input logic [19:0] select, output logic [20:0] previous);
    logic [63:0] value;
    select_ir(IR_BIST_CTRL);
    dr_scan(21, 64'({select, run}), value);
    previous = value[20:0];
  endtask

  task automatic read_status(output logic [23:0] status);
    logic [63:0] value;
    select_ir(IR_BIST_STATUS);
    dr_scan(24, '0, value);
    status = value[23:0];
  endtask

  function automatic string status_text(input logic [23:0] status);
    return $sformatf("busy %b done %b aborted %b core_in_reset %b fail %h", status[0], status[1], status[2],
                     status[3], status[23:4]);
  endfunction

  function automatic logic [19:0] expected_fail(input logic [19:0] select);
    return stuck_mask & (select == '0 ? ALL_MACROS : select);
  endfunction

  // a full BIST run: request, early status, wait, poll until done, check flags, drop the request
  task automatic bist_run(input logic [19:0] select, input string label, input bit midway = 0);
    logic [20:0] previous;
    logic [23:0] status;
    longint start;
    longint done_read_ps;
    int polls;

    write_ctrl(1'b1, select, previous);
    start = last_update_ps;
    read_status(status);
    if (status[2:0] != 3'b001)
      fail($sformatf("BIST %s: status after the request reads %s, expected busy", label, status_text(status)));
    if (midway) begin
      // a stale done from an earlier run would show here
      wait_until_ps(start + 1800 * period_ps);
      read_status(status);
      if (status[2:0] != 3'b001)
        fail($sformatf("BIST %s: 1,800 cycles after the request the status reads %s", label, status_text(status)));
    end
    wait_until_ps(start + BIST_WAIT_CYCLES * period_ps + 4 * TCK_PERIOD_PS);
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 12)
        fail($sformatf("BIST %s: no done after %0d polls (%s)", label, polls, status_text(status)));
    end while (!status[1]);
    done_read_ps = last_capture_ps;
    if (status[2:0] != 3'b010 || status[23:4] != expected_fail(select))
      fail($sformatf("BIST %s: %s, expected done with fail %h", label, status_text(status),
                     expected_fail(select)));
    write_ctrl(1'b0, select, previous);
    read_status(status);
    if (status[2:0] != 3'b000)
      fail($sformatf("BIST %s: after the request fell the status reads %s", label, status_text(status)));
    $display("BIST %s: select %h passed, fail flags %h, done read %0d ns after the request", label, select,
             status[23:4], (done_read_ps - start) / 1000);
  endtask

  // start sequences

  task automatic start_with_resets();
    rst_n = 1'b0;
    fork
      tap_reset();
      repeat (20) @(posedge clk);
    join
    @(posedge clk);
    #(period * 0.9);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    @(negedge clk);
    engine_on = 1;
    edge_checks_on = 1;
  endtask

  // no reset-free initialisation: both resets together from whatever state the design woke up in
  task automatic start_from_random_state();
    rst_n = 1'b1;
    jtag_tms = 1'b0;
    fork
      tck_idle(3);
      repeat (40) @(posedge clk);
    join
    fork
      tap_reset();
      begin
        @(posedge clk);
        #(period * 0.9);
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #(period * 0.9);
        rst_n = 1'b1;
      end
    join
    repeat (8) @(posedge clk);
    @(negedge clk);
    engine_on = 1;
    edge_checks_on = 1;
  endtask

  // tests

  task automatic test_workload();
    start_with_resets();
    read_idcode("after reset");
    run_tiles(0, tile_count);
    if (tile_count != $size(WORKLOAD_CYCLES))
      fail($sformatf("the workload cases hold %0d tiles, and exact totals are given for %0d", tile_count,
                     $size(WORKLOAD_CYCLES)));
    for (int tile = 0; tile < tile_count; tile++) begin
      $display("tile %0d: load %0d cycles for %0d beats, payload beats over %0d cycles, %0d cycles in all", tile,
               tile_load_cycles[tile], field(tile, IN_COUNT), tile_drain_cycles[tile], tile_total_cycles[tile]);
      // the drain takes one entry a cycle, so the payload beats of a tile leave four cycles apart
      if (tile_drain_cycles[tile] != 4 * longint'(field(tile, PAY_BEATS) - 1))
        fail($sformatf("tile %0d: payload beats over %0d cycles, expected %0d at one entry a cycle", tile,
                       tile_drain_cycles[tile], 4 * (field(tile, PAY_BEATS) - 1)));
      if (tile_total_cycles[tile] > TILE_CYCLE_LIMIT)
        fail($sformatf("tile %0d: %0d cycles, more than %0d", tile, tile_total_cycles[tile], TILE_CYCLE_LIMIT));
      if (tile_total_cycles[tile] != WORKLOAD_CYCLES[tile])
        fail($sformatf("tile %0d: %0d cycles, expected exactly %0d", tile, tile_total_cycles[tile],
                       WORKLOAD_CYCLES[tile]));
    end
    $display("FIGURE tile_cycles %0d", (last_trailer_cycle - first_config_cycle) / longint'(tile_count));
  endtask

  // Every rate tile runs to its trailer and is checked before any bound is judged, so that one run
  // shows the loads of all of them.
  task automatic test_rate();
    string over;
    load_cases("rate");
    if (tile_count != $size(RATE_LOAD_LIMIT))
      fail($sformatf("the rate cases hold %0d tiles, and bounds are given for %0d", tile_count,
                     $size(RATE_LOAD_LIMIT)));
    gap_percent = 0;
    long_gap_percent = 0;
    ready_mode = 0;
    run_tiles(0, tile_count);
    over = "";
    for (int tile = 0; tile < tile_count; tile++) begin
      $display("rate tile %0d (%s): load %0d cycles for %0d beats (limit %0d), %0d cycles in all", tile,
               label_of(tile), tile_load_cycles[tile], field(tile, IN_COUNT), RATE_LOAD_LIMIT[tile],
               tile_total_cycles[tile]);
      if (tile_load_cycles[tile] > RATE_LOAD_LIMIT[tile])
        over = {over, $sformatf(" tile %0d loads in %0d cycles, limit %0d;", tile, tile_load_cycles[tile],
                                RATE_LOAD_LIMIT[tile])};
      if (RATE_TILE_LIMIT[tile] != 0 && tile_total_cycles[tile] > RATE_TILE_LIMIT[tile])
        over = {over, $sformatf(" tile %0d takes %0d cycles, limit %0d;", tile, tile_total_cycles[tile],
                                RATE_TILE_LIMIT[tile])};
    end
    if (over != "")
      fail({"decoder rate:", over});
  endtask

  task automatic test_random();
    start_with_resets();
    gap_percent = 20;
    long_gap_percent = 15;
    if (seed % 2 == 0) begin
      ready_mode = 1;
      ready_low_percent = 15;
    end
    run_tiles(0, tile_count);
  endtask

  task automatic test_stalls();
    start_with_resets();
    gap_percent = 30;
    long_gap_percent = 20;
    ready_mode = 2;
    ready_low_percent = 50;
    run_tiles(0, tile_count);
    $display("%0d long write stream stalls", long_stalls);
    if (long_stalls < 3)
      fail("fewer than three long write stream stalls");
  endtask

  task automatic test_errors();
    start_with_resets();
    gap_percent = 10;
    ready_mode = 1;
    ready_low_percent = 10;
    run_tiles(0, tile_count);
  endtask

  task automatic test_core_reset();
    logic [20:0] previous;
    logic [23:0] status;
    logic [19:0] pattern;
    longint head_offset;

    start_with_resets();
    pattern = 20'hA5A5A ^ 20'(seed);
    write_ctrl(1'b0, pattern, previous);
    run_tiles(0, 1);

    // mid read, with an IDCODE read across the reset
    feed_tiles(1, 1);
    fork
      read_idcode("across a core reset in mid read");
      begin
        wait_accepted(accepted_beats + longint'(field(1, IN_COUNT)) / 2, 20000);
        core_reset_at(now_ps(), 3, 2);
      end
    join
    wait_tiles(2, 20000);

    // mid write-out
    feed_tiles(3, 1);
    wait_accepted(accepted_beats + longint'(field(3, IN_COUNT)), 20000);
    fork
      read_idcode("across a core reset in mid write-out");
      begin
        wait_written(written_beats + 40 + longint'(test_draw(100)), 20000);
        core_reset_at(now_ps(), 3, 4);
      end
    join
    wait_tiles(3, 20000);

    // a long reset shows in BIST_STATUS and leaves the TAP registers alone
    fork
      core_reset_at(now_ps(), 1500, -1);
      begin
        read_status(status);
        if (!status[3] || status[1:0] != 2'b00)
          fail($sformatf("status during a long core reset reads %s", status_text(status)));
      end
    join
    tck_idle(4);
    read_status(status);
    if (status[3] || status[1:0] != 2'b00)
      fail($sformatf("status after a core reset reads %s", status_text(status)));
    write_ctrl(1'b0, pattern, previous);
    if (previous != {pattern, 1'b0})
      fail($sformatf("BIST_CTRL reads %h after core resets, expected %h", previous, {pattern, 1'b0}));
    read_idcode("after core resets");
    run_tiles(5, 1);

    // One-cycle pulses are shorter than the interface allows, but one settled edge must clear every flop.
    // A 1-D tile loads at one beat a cycle, so eight pulses fall in each cycle of a lane's eight-entry block.
    for (int phase = 0; phase < 8; phase++) begin
      longint target;
      target = accepted_beats + 100 + phase;
      feed_tiles(6, 1);
      wait_accepted(target, 20000);
      tile_started[7] = 0;
      core_reset_at(now_ps(), 1, 7);
      wait_tiles(tiles_checked + 1, 20000);
      if (tile_load_cycles[7] != longint'(field(7, IN_COUNT)))
        fail($sformatf("tile 7 after a one-cycle reset: %0d beats took %0d cycles", field(7, IN_COUNT),
                       tile_load_cycles[7]));
    end

    // Core resets whose edge 3 closes the write port 0 to 4 cycles before the first payload beat
    // would leave. That beat's edge is taken from a clean pass of the same tile, which the block
    // repeats cycle for cycle with neither stream stalled. The head latency limit holds only while
    // the beat can leave, so no assertion may fire (Sailing-SFC specification, Head latency).
    run_tiles(5, 1);
    head_offset = first_payload_cycle - tile_accept_cycle[5];
    for (int early = 4; early >= 0; early--) begin
      longint close_ps;
      longint payload_before;
      feed_tiles(5, 1);
      wait_accepted(accepted_beats + 1, 20000);
      close_ps = first_edge_ps + (tile_accept_cycle[5] + head_offset - early) * period_ps;
      payload_before = written_payload_beats;
      tile_started[5] = 0;
      core_reset_at(close_ps - 2 * period_ps - period_ps / 10, 3, 5);
      if (written_payload_beats - payload_before != (early == 0 ? 1 : 0))
        fail($sformatf("port closed %0d cycles before the first payload beat, and %0d payload beats left",
                       early, written_payload_beats - payload_before));
      wait_tiles(tiles_checked + 1, 20000);
      if (first_payload_cycle - tile_accept_cycle[5] != head_offset)
        fail($sformatf("tile 5 after a core reset: first payload beat %0d cycles after the configuration beat, %0d before",
                       first_payload_cycle - tile_accept_cycle[5], head_offset));
      $display("core reset closing the port %0d cycles before the first payload beat, %0d cycles into the tile: %s",
               early, head_offset, "tile lost, the next converts");
    end

    if (tiles_aborted != 15)
      fail($sformatf("%0d tiles aborted, expected 15", tiles_aborted));
  endtask

  task automatic test_tms_reset();
    logic [20:0] previous;
    logic [23:0] status;

    start_with_resets();
    run_tiles(0, 1);
    write_ctrl(1'b1, '0, previous);
    read_status(status);
    if (status[2:0] != 3'b001)
      fail($sformatf("status after the request reads %s", status_text(status)));
    wait_until_ps(last_update_ps + 800 * period_ps);
    tap_reset();
    read_status(status);
    if (status[1:0] != 2'b00)
      fail($sformatf("status after a TMS reset in mid-BIST reads %s", status_text(status)));
    write_ctrl(1'b0, 20'hFFFFF, previous);
    if (previous != '0)
      fail($sformatf("BIST_CTRL reads %h after a TMS reset, expected 0", previous));
    $display("TMS reset in mid-BIST: status %s", status_text(status));
    bist_run('0, "after a TMS reset", 1);
    run_tiles(1, 1);
  endtask

  task automatic test_both_resets();
    logic [23:0] status;
    start_from_random_state();
    read_status(status);
    if (status[1:0] != 2'b00 || status[3])
      fail($sformatf("status after both resets reads %s", status_text(status)));
    read_idcode("after both resets");
    gap_percent = 10;
    run_tiles(0, tile_count);
    bist_run('0, "after both resets");
    bist_run(ALL_MACROS, "all selected");
  endtask

  task automatic test_tap();
    logic [63:0] value;
    logic [63:0] pattern;
    logic [20:0] previous;
    logic [23:0] status;
    logic tdo;

    start_with_resets();

    // IDCODE straight after Test-Logic-Reset, with its length
    pattern = {test_draw(32'hFFFF_FFFF), test_draw(32'hFFFF_FFFF)};
    dr_scan(48, pattern, value);
    if (value[31:0] != IDCODE_VALUE || value[47:32] != pattern[15:0])
      fail($sformatf("IDCODE after reset shifts out %h, expected %h then %h", value[47:0], IDCODE_VALUE,
                     pattern[15:0]));

    // a pause in mid-shift keeps the register
    select_ir(IR_IDCODE);
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    value = '0;
    for (int bit_number = 0; bit_number < 32; bit_number++) begin
      tck_cycle(bit_number == 13 || bit_number == 31, 1'b0, tdo);
      value[bit_number] = tdo;
      if (bit_number == 13) begin
        tck_cycle(1'b0, 1'b0, tdo);
        tck_cycle(1'b0, 1'b0, tdo);
        tck_cycle(1'b1, 1'b0, tdo);
        tck_cycle(1'b0, 1'b0, tdo);
      end
    end
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    if (value[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE read with a pause gives %h", value[31:0]));

    // bypass: explicit, EXTEST and unused codes
    for (int code_index = 0; code_index < 6; code_index++) begin
      logic [3:0] code;
      code = code_index == 0 ? IR_BYPASS : code_index == 1 ? 4'b0000 : code_index == 2 ? 4'b0110 :
             code_index == 3 ? 4'b1010 : code_index == 4 ? 4'b0011 : 4'b1110;
      ir_scan(code, code_index == 2);
      pattern = {test_draw(32'hFFFF_FFFF), test_draw(32'hFFFF_FFFF)};
      dr_scan(40, pattern, value);
      if (value[0] != 1'b0 || value[39:1] != pattern[38:0])
        fail($sformatf("instruction %b: %h shifted out for %h, expected a 1-bit bypass capturing 0", code,
                       value[39:0], pattern[39:0]));
      $display("instruction %b selects bypass", code);
    end

    // BIST_CTRL captures its content and has 21 bits; BIST_STATUS is read only with 24 bits
    write_ctrl(1'b0, 20'h5A3C1, previous);
    pattern = 64'(test_draw(256));
    dr_scan(29, {35'h0, 20'h5A3C1, 1'b0, pattern[7:0]}, value);
    if (value[20:0] != {20'h5A3C1, 1'b0} || value[28:21] != pattern[7:0])
      fail($sformatf("BIST_CTRL shifts out %h for %h, expected a 21-bit register holding %h", value[28:0],
                     pattern[7:0], {20'h5A3C1, 1'b0}));
    write_ctrl(1'b0, 20'h00042, previous);
    if (previous != {20'h5A3C1, 1'b0})
      fail($sformatf("BIST_CTRL captured %h, expected %h", previous, {20'h5A3C1, 1'b0}));
    tap_reset();
    write_ctrl(1'b0, '0, previous);
    if (previous != '0)
      fail($sformatf("BIST_CTRL reads %h after a TMS reset", previous));
    select_ir(IR_BIST_STATUS);
    pattern = {test_draw(32'hFFFF_FFFF), test_draw(32'hFFFF_FFFF)};
    dr_scan(32, pattern, value);
    if (value[23:0] != 24'h0 || value[31:24] != pattern[7:0])
      fail($sformatf("BIST_STATUS shifts out %h for %h", value[31:0], pattern[31:0]));
    read_status(status);
    if (status != 24'h0)
      fail($sformatf("BIST_STATUS reads %s after ones were shifted in", status_text(status)));

    // a capture without shift keeps BIST_CTRL and loads the captured 0101 as the instruction
    write_ctrl(1'b0, 20'h3C5A6, previous);
    // Select-DR, Capture-DR, Exit1-DR, Update-DR, Run-Test/Idle
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    write_ctrl(1'b0, '0, previous);
    if (previous != {20'h3C5A6, 1'b0})
      fail($sformatf("BIST_CTRL reads %h after a capture without shift, expected %h", previous, {20'h3C5A6, 1'b0}));
    // Select-DR, Select-IR, Capture-IR, Exit1-IR, Update-IR, Run-Test/Idle
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    current_ir = IR_CAPTURE;
    pattern = {test_draw(32'hFFFF_FFFF), test_draw(32'hFFFF_FFFF)};
    dr_scan(40, pattern, value);
    if (value[0] != 1'b0 || value[39:1] != pattern[38:0])
      fail($sformatf("after an instruction capture without shift %h shifted out for %h, expected bypass",
                     value[39:0], pattern[39:0]));

    read_idcode("after register accesses");
    $display("TAP: IDCODE, bypass, instruction capture, BIST_CTRL and BIST_STATUS checked");
    run_tiles(0, tile_count);
  endtask

  task automatic test_bist();
    logic [20:0] previous;
    logic [23:0] status;
    longint start;
    int polls;

    start_with_resets();

    // a request in mid-tile waits for the trailer
    feed_tiles(0, 1);
    wait_accepted(longint'(field(0, IN_COUNT)) / 2, 20000);
    write_ctrl(1'b1, '0, previous);
    wait_tiles(1, 20000);
    start = now_ps();
    read_status(status);
    if (status[2:0] != 3'b001)
      fail($sformatf("BIST status after the tile reads %s", status_text(status)));
    bist_closed = 1;
    feed_tiles(1, 1);
    wait_until_ps(start + BIST_WAIT_CYCLES * period_ps + 4 * TCK_PERIOD_PS);
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 12)
        fail($sformatf("BIST gives no done (%s)", status_text(status)));
    end while (!status[1]);
    if (status[2:0] != 3'b010 || status[23:4] != expected_fail('0))
      fail($sformatf("BIST of every macro: %s, expected fail flags %h", status_text(status), expected_fail('0)));
    $display("BIST of every macro after a tile: %s", status_text(status));

    // a request while done is high is ignored
    write_ctrl(1'b1, 20'h00001, previous);
    read_status(status);
    if (status[2:0] != 3'b010 || status[23:4] != expected_fail('0))
      fail($sformatf("a request while done is high changed the status to %s", status_text(status)));
    select_ir(IR_BIST_CTRL);
    fork
      begin
        @(before_exit);
        bist_closed = 0;
      end
      write_ctrl(1'b0, '0, previous);
    join
    read_status(status);
    if (status[2:0] != 3'b000)
      fail($sformatf("status after the request fell reads %s", status_text(status)));
    wait_tiles(2, 20000);

    // dropped before done, then a run of a few macros
    write_ctrl(1'b1, '0, previous);
    wait_until_ps(last_update_ps + 500 * period_ps);
    write_ctrl(1'b0, '0, previous);
    read_status(status);
    if (status[2:0] != 3'b100)
      fail($sformatf("a request dropped before done reads %s, expected aborted", status_text(status)));
    bist_run(20'h98421, "of macros 0, 5, 10, 15, 16 and 19");
    run_tiles(2, 1);
  endtask

  // reset sweeps across the BIST request and status crossings

  longint start_offset_ps;
  longint done_offset_ps;
  bit start_seen;

  task automatic fast_poll(output logic [1:0] flags);
    logic [63:0] value;
    select_ir(IR_BIST_STATUS);
    dr_scan(2, '0, value);
    flags = value[1:0];
  endtask

  // status must settle to done with the right flags or to aborted, never stay busy
  task automatic settle_status(input logic [19:0] select, input bit flags_kept, input string label);
    logic [23:0] status;
    logic [20:0] previous;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 16)
        fail($sformatf("%s: status stays busy (%s)", label, status_text(status)));
      if (status[0])
        tck_idle(40);
    end while (status[0]);
    if (status[1] && status[2])
      fail($sformatf("%s: done and aborted together (%s)", label, status_text(status)));
    if (!status[1] && !status[2] && !flags_kept)
      fail($sformatf("%s: neither done nor aborted (%s)", label, status_text(status)));
    if ((status[1] || flags_kept) && status[23:4] != expected_fail(select))
      fail($sformatf("%s: %s, expected fail flags %h", label, status_text(status), expected_fail(select)));
    $display("%s: %s", label, status_text(status));
    write_ctrl(1'b0, select, previous);
    read_status(status);
    if (status[1:0] != 2'b00)
      fail($sformatf("%s: after the request fell the status reads %s", label, status_text(status)));
  endtask

  task automatic calibrate_bist(input logic [19:0] select);
    logic [20:0] previous;
    logic [1:0] flags;
    logic [23:0] status;
    longint start;
    start_seen = 0;
    select_ir(IR_BIST_CTRL);
    fork
      write_ctrl(1'b1, select, previous);
      begin
        longint update_edge;
        bit was_open;
        @(before_exit);
        update_edge = last_tck_rise_ps + 2 * TCK_PERIOD_PS;
        was_open = s_axis_tready;
        while (!start_seen && now_ps() < update_edge + 4 * TCK_PERIOD_PS) begin
          @(negedge clk);
          if (s_axis_tready)
            was_open = 1;
          else if (was_open) begin
            start_seen = 1;
            start_offset_ps = edge_at_or_after(now_ps() - period_ps) - update_edge;
          end
        end
      end
    join
    start = last_update_ps;
    wait_until_ps(start + 2300 * period_ps);
    do begin
      fast_poll(flags);
      if (now_ps() > start + 20000 * period_ps)
        fail("calibration run gives no done");
    end while (!flags[1]);
    done_offset_ps = last_capture_ps - start;
    read_status(status);
    if (status[2:0] != 3'b010 || status[23:4] != expected_fail(select))
      fail($sformatf("calibration run: %s", status_text(status)));
    write_ctrl(1'b0, select, previous);
    if (start_seen)
      $display("BIST calibration: the read stream closes %0d ps after Update-DR, done is read %0d ns after it",
               start_offset_ps, done_offset_ps / 1000);
    else
      $display("BIST calibration: read stream closing not seen, done is read %0d ns after Update-DR",
               done_offset_ps / 1000);
  endtask

  task automatic test_reset_sweep();
    logic [20:0] previous;
    logic [23:0] status;
    logic [1:0] flags;
    logic [19:0] select;
    logic [19:0] other;
    longint start;
    longint reset_time;
    int offsets [$];
    bit flags_kept;
    logic tdo;

    start_with_resets();
    other = stuck_mask == '0 ? 20'h0F0F3 : ~stuck_mask;
    calibrate_bist('0);

    // core reset across the request crossing, in each clk cycle
    if (start_seen)
      offsets = '{-26, -22, -18, -14, -11, -9, -7, -6, -5, -4, -3, -2, -1, 0, 2};
    else
      offsets = '{-2, 0, 1, 2, 3, 4, 6, 18, 20, 21, 22, 23, 24, 26};
    foreach (offsets[index]) begin
      select = index % 2 == 0 ? '0 : other;
      select_ir(IR_BIST_CTRL);
      fork
        write_ctrl(1'b1, select, previous);
        begin
          @(before_exit);
          reset_time = last_tck_rise_ps + 2 * TCK_PERIOD_PS + (start_seen ? start_offset_ps : 0) +
                       offsets[index] * period_ps;
          core_reset_at(reset_time, 3, -1);
        end
      join
      settle_status(select, 0, $sformatf("core reset at request %0d cycles", offsets[index]));
    end

    // TMS reset across the request crossing, in each TCK cycle
    for (int position = -2; position <= 2; position++) begin
      select_ir(IR_BIST_CTRL);
      tck_cycle(1'b1, 1'b0, tdo);
      tck_cycle(1'b0, 1'b0, tdo);
      tck_cycle(1'b0, 1'b0, tdo);
      for (int bit_number = 0; bit_number < 21; bit_number++) begin
        if (position < 0 && bit_number == 21 + position)
          break;
        tck_cycle(bit_number == 20, bit_number == 0, tdo);
      end
      if (position >= 0) begin
        tck_cycle(1'b1, 1'b0, tdo);
        repeat (position) tck_cycle(1'b0, 1'b0, tdo);
      end
      tap_reset();
      read_status(status);
      if (status[1:0] != 2'b00)
        fail($sformatf("TMS reset at request %0d TCK cycles: status reads %s", position, status_text(status)));
      write_ctrl(1'b0, '0, previous);
      if (previous != '0)
        fail($sformatf("TMS reset at request %0d TCK cycles: BIST_CTRL reads %h", position, previous));
      $display("TMS reset at request %0d TCK cycles: %s", position, status_text(status));
    end
    bist_run(other, "after the request sweeps");

    // core reset across done and the status capture
    offsets.delete();
    for (int offset = -236; offset <= 52; offset += 12)
      offsets.push_back(offset);
    foreach (offsets[index]) begin
      select = index % 2 == 0 ? '0 : other;
      write_ctrl(1'b1, select, previous);
      start = last_update_ps;
      reset_time = start + done_offset_ps + offsets[index] * 1000;
      flags_kept = 0;
      fork
        core_reset_at(reset_time, 3, -1);
        begin
          wait_until_ps(start + 2300 * period_ps);
          while (now_ps() < reset_time + 8 * TCK_PERIOD_PS) begin
            fast_poll(flags);
            if (flags[1] && last_capture_ps + 2 * TCK_PERIOD_PS < reset_time)
              flags_kept = 1;
          end
        end
      join
      settle_status(select, flags_kept, $sformatf("core reset at done %0d ns", offsets[index]));
    end

    // TMS reset across done
    for (int position = -7; position <= 1; position += 2) begin
      write_ctrl(1'b1, '0, previous);
      start = last_update_ps;
      wait_until_ps(start + done_offset_ps + position * TCK_PERIOD_PS - 3 * TCK_PERIOD_PS);
      tap_reset();
      read_status(status);
      if (status[1:0] != 2'b00)
        fail($sformatf("TMS reset at done %0d TCK cycles: status reads %s", position, status_text(status)));
      $display("TMS reset at done %0d TCK cycles: %s", position, status_text(status));
    end
    bist_run('0, "after the done sweeps");

    // core reset while TCK is stopped in mid-run
    write_ctrl(1'b1, '0, previous);
    start = last_update_ps;
    core_reset_at(start + 1000 * period_ps, 3, -1);
    wait_until_ps(start + 4000 * period_ps);
    read_status(status);
    if (status[2:0] != 3'b100)
      fail($sformatf("core reset with TCK stopped: status reads %s, expected aborted", status_text(status)));
    write_ctrl(1'b0, '0, previous);
    $display("core reset with TCK stopped: %s", status_text(status));
    bist_run(other, "after a core reset with TCK stopped");

    // core reset 15 ns before a status capture just after done, with a failing macro
    write_ctrl(1'b1, '0, previous);
    start = last_update_ps;
    wait_until_ps(start + BIST_WAIT_CYCLES * period_ps);
    do
      fast_poll(flags);
    while (!flags[1]);
    select_ir(IR_BIST_STATUS);
    reset_time = tck_base_ps + ((now_ps() + TCK_HALF_PS - tck_base_ps + TCK_PERIOD_PS - 1) / TCK_PERIOD_PS) *
                 TCK_PERIOD_PS + 2 * TCK_PERIOD_PS - 15000;
    fork
      read_status(status);
      core_reset_at(reset_time, 3, -1);
    join
    if (status[23:4] != expected_fail('0))
      fail($sformatf("status captured 15 ns into a core reset after done: %s, expected fail %h",
                     status_text(status), expected_fail('0)));
    tck_idle(6);
    read_status(status);
    if (status[0] || status[23:4] != expected_fail('0))
      fail($sformatf("status after a core reset that followed done: %s, expected fail %h",
                     status_text(status), expected_fail('0)));
    write_ctrl(1'b0, '0, previous);
    $display("core reset after done with fail flags %h: %s", expected_fail('0), status_text(status));

    bist_run('0, "final, every macro");
    bist_run(other, "final, selected");

    // a stuck macro also corrupts the data path, so traffic runs only without one
    if (stuck_mask == '0)
      run_tiles(0, tile_count);
    else
      $display("traffic left out: a macro is stuck");
  endtask

  // top level

  longint watchdog_ns;

  // macros whose path ends in the suffix that the macro model matches at a name boundary
  function automatic logic [19:0] stuck_macros(input string suffix);
    logic [19:0] mask;
    string path;
    int start;
    mask = '0;
    for (int macro = 0; macro < 20; macro++) begin
      if (macro < 16)
        path = $sformatf("dut.u_lane%0d.u_ram%0d", macro / 4, macro % 4);
      else
        path = macro < 18 ? $sformatf("dut.u_cnt%0d", macro - 16) : $sformatf("dut.u_stg%0d", macro - 18);
      start = path.len() - suffix.len();
      if (start > 0 && path.substr(start, path.len() - 1) == suffix && path[start - 1] == ".")
        mask[macro] = 1'b1;
    end
    if (mask == '0)
      fail($sformatf("stuck macro %s names no memory", suffix));
    return mask;
  endfunction

  initial begin
    string stuck_macro;
    int phase_choice;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    trace = $test$plusargs("trace");
    if (seed == 0)
      seed = 1;
    gap_random = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    ready_random = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
    main_random = 32'h0BAD_F00D ^ (seed * 32'hC2B2_AE35);
    if ($value$plusargs("stuck_macro=%s", stuck_macro))
      stuck_mask = stuck_macros(stuck_macro);

    // TCK phase against clk: a whole number of clk cycles plus a fraction that varies by seed
    phase_choice = int'(seed % 6);
    tck_base_ps = (seed * 7) % 9 * period_ps + (period_ps * (phase_choice * 150 + 137)) / 1000;

    case (test_name)
      "random": case_name = $sformatf("random_%0d", seed % 2 == 1 ? 1 : 2);
      default: case_name = test_name;
    endcase
    load_cases(case_name);
    $display("test %s, cases %s, seed %0d, clk period %0.3f ns, TCK phase %0d ps, stuck mask %h",
             test_name, case_name, seed, period, tck_base_ps, stuck_mask);

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "stalls": test_stalls();
      "errors": test_errors();
      "core_reset": test_core_reset();
      "tms_reset": test_tms_reset();
      "both_resets": test_both_resets();
      "reset_sweep": test_reset_sweep();
      "tap": test_tap();
      "bist": test_bist();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if ($test$plusargs("rate"))
      test_rate();

    repeat (20) @(posedge clk);
    if (inflight.size() != 0)
      fail($sformatf("tile %0d still in progress at the end", inflight[0]));
    $display("%0d tiles checked, %0d aborted by core resets, %0d read beats, %0d write beats",
             tiles_checked, tiles_aborted, accepted_beats, written_beats);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload": watchdog_ns = 50000;
      "random": watchdog_ns = 60000;
      "stalls": watchdog_ns = 100000;
      "errors": watchdog_ns = 70000;
      "reset_sweep": watchdog_ns = 450000;
      default: watchdog_ns = 50000;
    endcase
    if ($test$plusargs("rate"))
      watchdog_ns += 60000;
    #(watchdog_ns * (period > 1.0 ? period : 1.0));
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
  end

endmodule
