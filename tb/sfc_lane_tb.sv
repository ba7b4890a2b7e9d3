`timescale 1ns/1ps

module sfc_lane_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] in_data = '0;
  logic        in_last = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [63:0] out_data;
  logic        out_last;
  logic        bist_req = 1'b0;
  logic [3:0]  bist_sel = 4'b0000;
  logic        bist_done;
  logic [3:0]  bist_fail;
  logic [3:0]  scan_out;

  sfc_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_last   (in_last),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last),
    .bist_req  (bist_req),
    .bist_sel  (bist_sel),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .scan_en   (1'b0),
    .scan_in   (4'b0000),
    .scan_out  (scan_out)
  );

  // clock
  real period = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever begin
      #(period / 2.0) clk = 1'b1;
      #(period / 2.0) clk = 1'b0;
    end
  end

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endfunction

  // random streams
  // Each process draws from its own xorshift state, so a run repeats exactly and does not depend on
  // the simulator's $urandom, which the gate-level runs reseed.
  int unsigned feed_state;
  int unsigned sink_state;
  int unsigned main_state;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int pick(inout int unsigned state, input int low, input int high);
    return low + int'(next_random(state) % (high - low + 1));
  endfunction

  // tiles to send
  logic [63:0] send_data [$];
  bit          send_last [$];
  int          tiles_queued = 0;
  int          tiles_checked = 0;
  int          tiles_aborted = 0;
  int          entries_checked = 0;

  // key patterns: 0 random, 1 all equal, 2 few distinct, 3 ascending, 4 descending, 5 extreme values
  task automatic queue_tile(input int count, input int pattern);
    logic [63:0] word;
    logic [47:0] base;
    logic [47:0] key;
    word = {next_random(main_state), next_random(main_state)};
    base = word[63:16];
    for (int entry = 0; entry < count; entry++) begin
      word = {next_random(main_state), next_random(main_state)};
      case (pattern)
        1: key = base;
        2: key = 48'(pick(main_state, 0, 5)) << 40;
        3: key = base + 48'(entry);
        4: key = base - 48'(entry);
        5: begin
          case (pick(main_state, 0, 3))
            0: key = '0;
            1: key = '1;
            2: key = 48'h8000_0000_0000;
            default: key = 48'h7FFF_FFFF_FFFF;
          endcase
        end
        default: key = word[63:16];
      endcase
      send_data.push_back({key, word[15:0]});
      send_last.push_back(1'b0);
    end
    // the end marker carries no entry, so its data is random
    send_data.push_back({next_random(main_state), next_random(main_state)});
    send_last.push_back(1'b1);
    tiles_queued++;
  endtask

  function automatic int tile_size();
    int sizes [17] = '{0, 1, 2, 7, 8, 9, 15, 16, 17, 63, 64, 65, 255, 256, 257, 511, 512};
    if (pick(main_state, 0, 3) == 0) begin
      return sizes[pick(main_state, 0, 16)];
    end
    return pick(main_state, 0, 512);
  endfunction

  function automatic int tile_pattern();
    int choice;
    choice = pick(main_state, 0, 9);
    return choice > 5 ? 0 : choice;
  endfunction

  // link settings
  int  in_gap = 0;
  int  in_gap_burst = 0;
  int  after_last = 80;
  int  out_stall = 0;
  int  out_stall_burst = 0;
  bit  feed_enable = 1'b1;
  bit  sink_enable = 1'b1;

  // reset requests, with out_ready while rst_n is low and at the first edge that samples it high
  int  reset_request = 0;
  int  reset_left = 0;
  bit  reset_busy = 1'b0;
  bit  reset_ready = 1'b0;
  bit  release_ready = 1'b1;

  // monitor state
  longint      cycle = 0;
  bit          lane_in_reset = 1'b0;
  bit          reset_edge = 1'b0;
  bit          reset_edge_1 = 1'b0;
  bit          reset_edge_2 = 1'b0;
  bit          reset_checks_on = 1'b0;
  longint      reset_first_edge = 0;
  longint      reset_last_edge = 0;
  int          lost_transfers = 0;
  bit          in_taken = 1'b0;
  bit          last_taken = 1'b0;
  logic [63:0] building [$];
  logic [63:0] expected [$];
  int          expected_sizes [$];
  longint      end_edge [$];
  bit          end_held [$];
  bit          grace_used = 1'b0;
  longint      reopen_edge = 0;
  logic [63:0] received [$];
  bit          stalled = 1'b0;
  logic [63:0] stalled_data;
  logic        stalled_last;
  longint      last_progress = 0;
  bit          input_closed = 1'b0;
  bit          req_prev = 1'b0;
  int          req_high_edges = 0;
  int          req_low_edges = 0;
  longint      req_rise_edge = 0;
  bit          done_prev = 1'b0;
  logic [3:0]  fail_prev;
  longint      done_rise_edge = 0;
  longint      last_out_edge = 0;
  int          held_transfers = 0;
  int          refused_offers = 0;

  function automatic void drop_tiles();
    tiles_aborted += tiles_queued - tiles_checked;
    tiles_queued = tiles_checked;
    send_data.delete();
    send_last.delete();
    building.delete();
    expected.delete();
    expected_sizes.delete();
    end_edge.delete();
    end_held.delete();
    received.delete();
    grace_used = 1'b0;
    stalled = 1'b0;
  endfunction

  task automatic check_tile();
    logic [63:0] want [$];
    logic [63:0] got [$];
    int          count;
    count = expected_sizes.pop_front();
    for (int entry = 0; entry < count; entry++) begin
      want.push_back(expected.pop_front());
    end
    got = received;
    if (got.size() != count) begin
      fail($sformatf("tile %0d: %0d entries out, %0d in", tiles_checked, got.size(), count));
    end
    for (int entry = 1; entry < got.size(); entry++) begin
      if (got[entry][63:16] < got[entry-1][63:16]) begin
        fail($sformatf("tile %0d: entry %0d key %h follows key %h", tiles_checked, entry, got[entry][63:16],
                       got[entry-1][63:16]));
      end
    end
    want.sort();
    got.sort();
    for (int entry = 0; entry < count; entry++) begin
      if (want[entry] !== got[entry]) begin
        fail($sformatf("tile %0d: entries out differ from entries in (%h against %h)", tiles_checked,
                       got[entry], want[entry]));
      end
    end
    received.delete();
    entries_checked += count;
    tiles_checked++;
  endtask

  // link and BIST monitor, on the values before each edge
  always @(posedge clk) begin
    cycle++;
    reset_edge_2 = reset_edge_1;
    reset_edge_1 = reset_edge;
    reset_edge = lane_in_reset;
    lane_in_reset = !rst_n;
    if (lane_in_reset) begin
      if (!reset_edge) begin
        reset_first_edge = cycle;
      end
      reset_last_edge = cycle;
    end

    // the lane registers rst_n, so its outputs are reset one edge after rst_n is first seen low
    if (reset_edge_1 && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
      fail($sformatf("in_ready %b, out_valid %b after a reset edge", in_ready, out_valid));
    end
    if (reset_edge_2 && bist_done !== 1'b0) begin
      fail("bist_done high after reset");
    end

    // Every edge after one that samples rst_n low finds the lane's logic in reset, so in_ready must
    // be low there, a one-cycle reset included. The first reset is left out, since it starts from
    // an unknown state.
    if (reset_checks_on && reset_edge && in_ready !== 1'b0) begin
      fail($sformatf("in_ready %b at edge %0d of a reset, with the lane's logic in reset%s", in_ready,
                     cycle - reset_first_edge, in_valid ? " and an entry offered" : ""));
    end

    // input link
    if (!reset_edge_1 && !reset_edge && !lane_in_reset && in_ready === 1'bx) begin
      fail("in_ready unknown");
    end
    if (in_valid && in_ready) begin
      if (reset_edge) begin
        fail("input transfer at an edge that resets the lane");
      end
      if (send_data.size() == 0 || in_data !== send_data[0] || in_last !== send_last[0]) begin
        fail("input link driven out of order");
      end
      if (input_closed) begin
        fail($sformatf("input transfer %0d cycles after an idle BIST request", cycle - req_rise_edge));
      end
      if (bist_done && bist_req) begin
        fail("input transfer while bist_done and bist_req are high");
      end
      if (end_edge.size() > 1 || (end_edge.size() == 1 && (grace_used ||
          (end_held[0] ? cycle <= reopen_edge : cycle != end_edge[0] + 1)))) begin
        fail($sformatf("input transfer outside the load state, %0d tiles waiting for out_last", end_edge.size()));
      end
      if (end_edge.size() == 1) begin
        grace_used = 1'b1;
        held_transfers++;
      end
      if (in_last) begin
        foreach (building[entry]) begin
          expected.push_back(building[entry]);
        end
        expected_sizes.push_back(building.size());
        end_edge.push_back(cycle);
        end_held.push_back(end_edge.size() > 1);
        building.delete();
      end else begin
        building.push_back(in_data);
        if (building.size() > 512) begin
          fail("bench sent more than 512 entries");
        end
      end
      void'(send_data.pop_front());
      void'(send_last.pop_front());
      in_taken = 1'b1;
      last_taken = in_last;
      last_progress = cycle;
    end

    if (in_valid && !in_ready && (end_edge.size() > 0 || bist_req)) begin
      refused_offers++;
    end

    // output link
    // An entry may still leave at an edge that samples rst_n low and is lost with its tile. From the
    // first edge that samples rst_n high, out_valid stays low until a whole tile is in the lane.
    if (stalled && (out_valid !== 1'b1 || out_data !== stalled_data || out_last !== stalled_last)) begin
      fail("output changed or withdrawn before it was taken");
    end
    stalled = out_valid && !out_ready && !reset_edge && !lane_in_reset;
    if (!lane_in_reset && out_valid === 1'b1 && expected_sizes.size() == 0) begin
      fail($sformatf("out_valid high with no whole tile in the lane, at edge %0d of a %0d-cycle reset (out_ready %b)",
                     cycle - reset_first_edge, reset_last_edge - reset_first_edge + 1, out_ready));
    end
    stalled_data = out_data;
    stalled_last = out_last;
    if (!reset_edge_1 && !reset_edge && out_valid === 1'bx) begin
      fail("out_valid unknown");
    end
    if (out_valid && out_ready && lane_in_reset) begin
      lost_transfers++;
    end else if (out_valid && out_ready) begin
      if (expected_sizes.size() == 0) begin
        fail("output transfer with no complete tile in the lane");
      end
      if (out_last) begin
        check_tile();
        void'(end_edge.pop_front());
        void'(end_held.pop_front());
        grace_used = 1'b0;
        reopen_edge = cycle;
        last_out_edge = cycle;
      end else begin
        received.push_back(out_data);
        if (received.size() > expected_sizes[0]) begin
          fail($sformatf("tile %0d: more than %0d entries out", tiles_checked, expected_sizes[0]));
        end
      end
      last_progress = cycle;
    end
    if (tiles_checked < tiles_queued && cycle - last_progress > 40000) begin
      fail($sformatf("no transfer for 40000 cycles with tile %0d in progress", tiles_checked));
    end

    // BIST handshake
    if (bist_req && !req_prev) begin
      req_rise_edge = cycle;
    end
    req_high_edges = bist_req ? req_high_edges + 1 : 0;
    req_low_edges = bist_req ? 0 : req_low_edges + 1;
    req_prev = bist_req;
    if (!reset_edge && !reset_edge_1 && !reset_edge_2 && !lane_in_reset) begin
      if (bist_done && !done_prev) begin
        if (req_high_edges < 2560) begin
          fail($sformatf("bist_done rose %0d cycles after the request", req_high_edges));
        end
        done_rise_edge = cycle;
      end
      if (!bist_done && done_prev && req_high_edges > 3) begin
        fail("bist_done fell with the request high");
      end
      if (bist_done && req_low_edges > 3) begin
        fail("bist_done still high 3 cycles after the request fell");
      end
      if (bist_done && done_prev && bist_fail !== fail_prev) begin
        fail($sformatf("bist_fail changed from %b to %b while done", fail_prev, bist_fail));
      end
    end
    done_prev = bist_done;
    fail_prev = bist_fail;
  end

  // link drivers and reset, between edges
  int in_gap_left = 0;
  int out_stall_left = 0;
  bit force_offer = 1'b0;

  always @(negedge clk) begin
    if (reset_request > 0 && !reset_busy) begin
      rst_n = 1'b0;
      in_valid = 1'b0;
      out_ready = reset_ready;
      reset_left = reset_request;
      reset_request = 0;
      reset_busy = 1'b1;
      in_gap_left = 0;
      out_stall_left = 0;
      drop_tiles();
    end else if (reset_busy) begin
      reset_left--;
      if (reset_left == 0) begin
        // the first edge that samples rst_n high already carries an offer of the next tile
        rst_n = 1'b1;
        reset_busy = 1'b0;
        force_offer = 1'b1;
        last_progress = cycle;
      end
    end

    if (!reset_busy) begin
      if (in_taken || !in_valid) begin
        in_valid = 1'b0;
        if (in_gap_left > 0) begin
          in_gap_left--;
        end else if (feed_enable && send_data.size() > 0) begin
          if (force_offer || (last_taken && pick(feed_state, 0, 99) < after_last) ||
              pick(feed_state, 0, 99) >= in_gap) begin
            in_valid = 1'b1;
            in_data = send_data[0];
            in_last = send_last[0];
          end else begin
            in_gap_left = pick(feed_state, 0, in_gap_burst);
          end
        end
      end

      if (force_offer) begin
        out_ready = release_ready;
      end else if (out_stall_left > 0) begin
        out_stall_left--;
        out_ready = 1'b0;
      end else if (!sink_enable) begin
        out_ready = 1'b0;
      end else if (pick(sink_state, 0, 99) < out_stall) begin
        out_ready = 1'b0;
        out_stall_left = pick(sink_state, 0, out_stall_burst);
      end else begin
        out_ready = 1'b1;
      end
    end
    in_taken = 1'b0;
    last_taken = 1'b0;
    force_offer = 1'b0;
  end

  // test steps
  task automatic lane_reset(input int length);
    reset_request = length;
    while (!reset_busy) @(posedge clk);
  endtask

  task automatic wait_reset_done();
    while (reset_busy || reset_request > 0) @(posedge clk);
  endtask

  task automatic wait_tiles(input int left);
    while (tiles_queued - tiles_checked > left) @(posedge clk);
  endtask

  task automatic wait_quiet();
    wait_tiles(0);
    while (in_valid) @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  task automatic link_settings(input int gap, input int gap_burst, input int stall, input int stall_burst);
    in_gap = gap;
    in_gap_burst = gap_burst;
    out_stall = stall;
    out_stall_burst = stall_burst;
  endtask

  task automatic random_links();
    link_settings(pick(main_state, 0, 50), pick(main_state, 0, 3), pick(main_state, 0, 60), pick(main_state, 0, 3));
  endtask

  task automatic run_random(input int tiles);
    for (int tile = 0; tile < tiles; tile++) begin
      wait_tiles(1);
      random_links();
      queue_tile(tile_size(), tile_pattern());
    end
    wait_tiles(0);
  endtask

  task automatic run_stalls(input int tiles);
    for (int tile = 0; tile < tiles; tile++) begin
      wait_tiles(1);
      link_settings(pick(main_state, 20, 70), pick(main_state, 0, 40), pick(main_state, 40, 90),
                    pick(main_state, 0, 100));
      queue_tile(pick(main_state, 0, 3) == 0 ? pick(main_state, 0, 20) : pick(main_state, 400, 512), tile_pattern());
    end
    wait_tiles(0);
  endtask

  task automatic run_edges();
    int sizes [19] = '{0, 0, 1, 2, 7, 8, 9, 16, 17, 0, 255, 256, 257, 511, 512, 512, 512, 0, 512};
    int patterns [19] = '{0, 0, 0, 4, 0, 4, 1, 3, 5, 0, 2, 4, 1, 5, 1, 4, 3, 0, 0};
    for (int tile = 0; tile < 19; tile++) begin
      wait_tiles(1);
      if (tile < 10) begin
        link_settings(0, 0, 0, 0);
      end else begin
        random_links();
      end
      queue_tile(sizes[tile], patterns[tile]);
    end
    wait_tiles(0);
  endtask

  // Reset in each stage of a tile, with the next tile offered at the first edge that samples rst_n
  // high. The first eight episodes give one-cycle resets, and in the output stage out_ready stays
  // high through the reset and is high or low at that first edge.
  task automatic run_resets(input int episodes);
    int stage;
    int count;
    int target;
    int length;
    for (int episode = 0; episode < episodes; episode++) begin
      wait_quiet();
      random_links();
      stage = episode % 4;
      length = episode < 8 ? 1 : pick(main_state, 1, 5);
      if (stage == 2) begin
        reset_ready = 1'b1;
        release_ready = episode == 2 || (episode != 6 && pick(main_state, 0, 1) == 0);
      end else begin
        reset_ready = pick(main_state, 0, 1);
        release_ready = pick(main_state, 0, 1);
      end
      count = pick(main_state, 1, 512);
      queue_tile(count, tile_pattern());
      if (stage == 3) begin
        after_last = 100;
        queue_tile(pick(main_state, 0, 1) == 0 ? 0 : pick(main_state, 1, 40), 0);
      end
      case (stage)
        0: begin
          target = pick(main_state, 0, count - 1);
          while (building.size() < target && end_edge.size() == 0) @(posedge clk);
        end
        1: begin
          while (end_edge.size() == 0) @(posedge clk);
          repeat (pick(main_state, 0, 8 * count)) @(posedge clk);
        end
        2: begin
          target = pick(main_state, 0, count - 1);
          while (expected_sizes.size() == 0 || received.size() < target) @(posedge clk);
        end
        default: begin
          while (end_edge.size() == 0) @(posedge clk);
          repeat (2) @(posedge clk);
          if (end_edge.size() != 2 && building.size() == 0) begin
            fail("no transfer taken in the cycle after the end marker");
          end
          repeat (pick(main_state, 0, 300)) @(posedge clk);
        end
      endcase
      after_last = 80;
      $display("reset %0d: stage %0d, %0d cycles, out_ready %b during it and %b after it", episode, stage, length,
               reset_ready, release_ready);
      lane_reset(length);
      queue_tile(tile_size(), tile_pattern());
      queue_tile(tile_size(), tile_pattern());
      wait_reset_done();
      reset_ready = 1'b0;
      release_ready = 1'b1;
      wait_tiles(0);
    end
  endtask

  // one BIST run from an idle lane, with a tile offered from the fourth cycle of the request on
  task automatic bist_run(input logic [3:0] select, input logic [3:0] expect_fail, input bit offer,
                          input int hold);
    longint latency;
    wait_quiet();
    @(negedge clk);
    bist_sel = select;
    bist_req = 1'b1;
    repeat (4) @(posedge clk);
    input_closed = 1'b1;
    if (offer) begin
      random_links();
      queue_tile(pick(main_state, 1, 64), tile_pattern());
    end
    while (!bist_done) begin
      @(posedge clk);
      if (cycle - req_rise_edge > 2800) begin
        fail($sformatf("no bist_done 2800 cycles after the request, select %b", select));
      end
    end
    @(posedge clk);
    latency = done_rise_edge - req_rise_edge;
    if (latency > 2700) begin
      fail($sformatf("bist_done %0d cycles after the request", latency));
    end
    if (bist_fail !== expect_fail) begin
      fail($sformatf("select %b: bist_fail %b, expected %b", select, bist_fail, expect_fail));
    end
    $display("BIST select %b: done after %0d cycles, fail %b", select, latency, bist_fail);

    // the request stays high after the run, which starts nothing
    repeat (hold) @(posedge clk);
    if (bist_done !== 1'b1 || bist_fail !== expect_fail) begin
      fail("bist_done or bist_fail changed while the request stayed high");
    end
    @(negedge clk);
    bist_req = 1'b0;
    input_closed = 1'b0;
    repeat (4) @(posedge clk);
    if (bist_done !== 1'b0) begin
      fail("bist_done high after the request fell");
    end
    wait_tiles(0);
  endtask

  task automatic bist_mid_tile(input logic [3:0] select, input logic [3:0] expect_fail);
    int count;
    wait_quiet();
    random_links();
    count = pick(main_state, 100, 512);
    queue_tile(count, tile_pattern());
    while (building.size() < count / 2) @(posedge clk);
    @(negedge clk);
    bist_sel = select;
    bist_req = 1'b1;
    wait_tiles(0);
    while (!bist_done) begin
      @(posedge clk);
      if (cycle - last_out_edge > 2800) begin
        fail("no bist_done 2800 cycles after the trailer of the tile");
      end
    end
    @(posedge clk);
    if (done_rise_edge - last_out_edge < 2560 || done_rise_edge - last_out_edge > 2700) begin
      fail($sformatf("bist_done %0d cycles after the trailer of the tile", done_rise_edge - last_out_edge));
    end
    if (bist_fail !== expect_fail) begin
      fail($sformatf("select %b: bist_fail %b, expected %b", select, bist_fail, expect_fail));
    end
    @(negedge clk);
    bist_req = 1'b0;
    repeat (4) @(posedge clk);
  endtask

  task automatic bist_abort(input int length);
    wait_quiet();
    @(negedge clk);
    bist_sel = 4'b0000;
    bist_req = 1'b1;
    repeat (length) @(posedge clk);
    @(negedge clk);
    bist_req = 1'b0;
    repeat (pick(main_state, 4, 20)) @(posedge clk);
    if (bist_done !== 1'b0) begin
      fail("bist_done high after an aborted run");
    end
  endtask

  // a request held through a reset starts nothing until it has been low
  task automatic bist_through_reset(input int length);
    wait_quiet();
    @(negedge clk);
    bist_sel = 4'b0000;
    bist_req = 1'b1;
    repeat (length) @(posedge clk);
    lane_reset(pick(main_state, 2, 5));
    wait_reset_done();
    repeat (3000) begin
      @(posedge clk);
      if (bist_done !== 1'b0) begin
        fail("BIST ran on a request left high through reset");
      end
    end
    @(negedge clk);
    bist_req = 1'b0;
    repeat (4) @(posedge clk);
  endtask

  function automatic logic [3:0] stuck_fail(input logic [3:0] select, input logic [3:0] stuck);
    return stuck & ((select == 4'b0000) ? 4'b1111 : select);
  endfunction

  task automatic test_bist();
    logic [3:0] select;
    run_random(2);
    bist_run(4'b0000, 4'b0000, 1'b1, 300);
    run_random(1);
    bist_mid_tile(4'b0000, 4'b0000);
    run_random(1);
    bist_abort(pick(main_state, 20, 2400));
    run_random(1);
    select = 4'(pick(main_state, 1, 15));
    bist_run(select, 4'b0000, 1'b1, 50);
    bist_through_reset(pick(main_state, 20, 2400));
    bist_run(4'b0000, 4'b0000, 1'b0, 20);
    run_random(2);
  endtask

  // a read bit stuck at 1 in one macro, set by the macro model from the same plusargs
  task automatic test_bist_stuck(input logic [3:0] stuck);
    logic [3:0] select;
    bist_run(4'b0000, stuck, 1'b0, 300);
    lane_reset(3);
    wait_reset_done();
    repeat (10) begin
      @(posedge clk);
      if (bist_fail !== stuck) begin
        fail($sformatf("bist_fail %b after reset, %b before", bist_fail, stuck));
      end
    end
    bist_run(~stuck, 4'b0000, 1'b0, 20);
    bist_run(stuck, stuck, 1'b0, 20);
    select = 4'(pick(main_state, 1, 15));
    bist_run(select, stuck_fail(select, stuck), 1'b0, 20);
    bist_abort(pick(main_state, 20, 2400));
    bist_run(4'b0000, stuck, 1'b0, 20);
  endtask

  // test selection
  string       test_name = "random";
  int unsigned seed = 1;
  longint      watchdog_cycles = 400000;

  initial begin
    string stuck_macro;
    logic [3:0] stuck;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (seed == 0) begin
      seed = 1;
    end
    feed_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    sink_state = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
    main_state = 32'h0BAD_F00D ^ (seed * 32'hC2B2_AE35);

    stuck = 4'b0000;
    if ($value$plusargs("stuck_macro=%s", stuck_macro)) begin
      for (int macro = 0; macro < 4; macro++) begin
        if (stuck_macro == $sformatf("u_ram%0d", macro)) begin
          stuck[macro] = 1'b1;
        end
      end
      if (stuck == 4'b0000) begin
        fail($sformatf("stuck macro %s names no run store memory", stuck_macro));
      end
    end
    $display("test %s, seed %0d, clk period %0.3f ns, stuck macros %b", test_name, seed, period, stuck);

    lane_reset(4);
    wait_reset_done();
    reset_checks_on = 1'b1;

    case (test_name)
      "random": run_random(30);
      "stalls": run_stalls(6);
      "edges": run_edges();
      "reset": run_resets(12);
      "bist": test_bist();
      "bist_stuck": begin
        if (stuck == 4'b0000) begin
          fail("bist_stuck needs +stuck_macro");
        end
        test_bist_stuck(stuck);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk);
    if (tiles_checked != tiles_queued || send_data.size() != 0 || building.size() != 0) begin
      fail("tiles left in the lane at the end");
    end
    $display("%0d tiles and %0d entries checked, %0d tiles aborted by reset, %0d cycles", tiles_checked,
             entries_checked, tiles_aborted, cycle);
    $display("%0d transfers held after an end marker, %0d cycles with an offer refused outside the load state",
             held_transfers, refused_offers);
    $display("%0d entries left at an edge that sampled rst_n low", lost_transfers);
    // every traffic test must have reached the held transfer and the refused offers
    if (test_name != "bist_stuck" && (held_transfers == 0 || refused_offers == 0)) begin
      fail("no transfer was offered after an end marker");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    real watchdog_period;
    watchdog_period = 1.0;
    void'($value$plusargs("period_ns=%f", watchdog_period));
    #(watchdog_period * watchdog_cycles);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
  end

endmodule
