module sfc_run_merge #(
  parameter int SORT_BLOCK = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [9:0]   count,
  input  logic         out_space,
  output logic         take_a,
  output logic         read_a_en,
  output logic [8:0]   read_a_addr,
  output logic         read_b_en,
  output logic [8:0]   read_b_addr,
  output logic         read_pair,
  input  logic [255:0] mem_rd,
  output logic         out_valid,
  output logic         out_last,
  output logic [63:0]  out_data,
  output logic [8:0]   out_addr,
  output logic         out_pair,
  output logic         out_final
);

  // pass state
  logic        running;
  logic        closing;
  logic        settle;
  logic        final_pass;
  logic        dest_pair;
  logic [9:0]  entries;
  logic [10:0] run_length;
  logic [8:0]  write_count;

  // run channels, a head and a next entry each
  logic        head_a_valid;
  logic        next_a_valid;
  logic        pend_a;
  logic [63:0] head_a;
  logic [63:0] next_a;
  logic [9:0]  fetch_a;
  logic        avail_a;

  logic        head_b_valid;
  logic        next_b_valid;
  logic        pend_b;
  logic [63:0] head_b;
  logic [63:0] next_b;
  logic [9:0]  fetch_b;
  logic        avail_b;

  logic [1:0]  read_macro;
  logic [63:0] read_data;

  // current and next run pair
  logic [10:0] pair_base;
  logic [9:0]  left_a;
  logic [9:0]  left_b;
  logic        open_a;
  logic        open_b;
  logic        more_pairs;
  logic [9:0]  upcoming_a;
  logic [9:0]  upcoming_b;

  logic        data_clk;

  // merge decision
  logic        go;
  logic        select_a;
  logic        take_run_a;
  logic        take_run_b;
  logic        pair_done;
  logic        pass_done;

  assign go = running & (open_a | open_b) & (~open_a | head_a_valid) & (~open_b | head_b_valid) & (~final_pass | out_space);
  assign select_a = open_a & (~open_b | (head_a[63:16] <= head_b[63:16]));
  assign take_run_a = go & select_a;
  assign take_run_b = go & ~select_a;
  assign take_a = select_a;

  // read requests for each outcome, all from flops
  // The outcome only picks one of two prepared requests, so the loop from the head compare to the
  // macro pins is a compare, a select and the macro's own multiplexer.
  logic       full_a;
  logic       full_b;
  logic [1:0] fill_a;
  logic [1:0] fill_b;
  logic       want_a_idle;
  logic       want_b_idle;
  logic       want_a_taken;
  logic       want_b_taken;
  logic       read_a_if_a;
  logic       read_b_if_a;
  logic       read_a_if_b;
  logic       read_b_if_b;
  logic       read_a_if_idle;
  logic       read_b_if_idle;
  logic       read_a_on_a;
  logic       read_b_on_a;
  logic       read_a_on_b;
  logic       read_b_on_b;
  logic       read_run_a;
  logic       read_run_b;

  assign full_a = (head_a_valid & next_a_valid) | (head_a_valid & pend_a) | (next_a_valid & pend_a);
  assign full_b = (head_b_valid & next_b_valid) | (head_b_valid & pend_b) | (next_b_valid & pend_b);
  assign fill_a = 2'(head_a_valid) + 2'(next_a_valid) + 2'(pend_a);
  assign fill_b = 2'(head_b_valid) + 2'(next_b_valid) + 2'(pend_b);

  assign want_a_idle = running & avail_a & ~settle & ~full_a;
  assign want_b_idle = running & avail_b & ~settle & ~full_b;
  assign want_a_taken = running & avail_a & ~settle;
  assign want_b_taken = running & avail_b & ~settle;

  assign read_a_if_a = want_a_taken;
  assign read_b_if_a = ~want_a_taken & want_b_idle;
  assign read_b_if_b = want_b_taken;
  assign read_a_if_b = ~want_b_taken & want_a_idle;
  assign read_a_if_idle = want_a_idle & (~want_b_idle | (fill_a <= fill_b));
  assign read_b_if_idle = want_b_idle & ~read_a_if_idle;

  assign read_a_on_a = go ? read_a_if_a : read_a_if_idle;
  assign read_b_on_a = go ? read_b_if_a : read_b_if_idle;
  assign read_a_on_b = go ? read_a_if_b : read_a_if_idle;
  assign read_b_on_b = go ? read_b_if_b : read_b_if_idle;

  assign read_a_en = read_a_on_a | read_b_on_a;
  assign read_a_addr = read_a_on_a ? fetch_a[8:0] : fetch_b[8:0];
  assign read_b_en = read_a_on_b | read_b_on_b;
  assign read_b_addr = read_a_on_b ? fetch_a[8:0] : fetch_b[8:0];
  assign read_pair = ~dest_pair;

  assign read_run_a = select_a ? read_a_on_a : read_a_on_b;
  assign read_run_b = select_a ? read_b_on_a : read_b_on_b;

  // fetch pointers
  // At the end of its run a channel skips the other channel's run and goes on with its own run of the
  // next pair, so the heads of the next pair are fetched while the current pair drains.
  logic [10:0] mask;
  logic        end_a;
  logic        end_b;
  logic [10:0] jump_a;
  logic [10:0] jump_b;

  assign mask = run_length - 1'b1;
  assign end_a = ((11'(fetch_a) & mask) == mask) | (fetch_a + 1'b1 == entries);
  assign end_b = ((11'(fetch_b) & mask) == mask) | (fetch_b + 1'b1 == entries);
  assign jump_a = 11'(fetch_a) + run_length + 1'b1;
  assign jump_b = 11'(fetch_b) + run_length + 1'b1;

  // pass start values
  logic [10:0] start_length;
  logic [9:0]  start_entries;
  logic        start_pass;
  logic [10:0] start_rest;

  assign start_length = start ? 11'(SORT_BLOCK) : {run_length[9:0], 1'b0};
  assign start_entries = start ? count : entries;
  assign start_rest = 11'(start_entries) - start_length;

  // run pair bookkeeping
  assign pair_done = (take_run_a & (left_a == 10'd1) & ~open_b) | (take_run_b & (left_b == 10'd1) & ~open_a);
  assign pass_done = pair_done & ~more_pairs;
  assign start_pass = start | (pass_done & ~final_pass);

  logic [10:0] next_base;
  logic [11:0] later_base;
  logic [11:0] next_rest;
  logic [11:0] next_rest_b;

  assign next_base = pair_base + {run_length[9:0], 1'b0};
  assign later_base = 12'(pair_base) + 12'({run_length, 2'b00});
  assign next_rest = 12'(entries) - 12'(next_base);
  assign next_rest_b = next_rest - 12'(run_length);

  always_ff @(posedge clk) begin
    if (next_rest[11] || next_rest == '0) begin
      upcoming_a <= '0;
    end else if (next_rest > 12'(run_length)) begin
      upcoming_a <= run_length[9:0];
    end else begin
      upcoming_a <= next_rest[9:0];
    end

    if (next_rest_b[11] || next_rest_b == '0) begin
      upcoming_b <= '0;
    end else if (next_rest_b > 12'(run_length)) begin
      upcoming_b <= run_length[9:0];
    end else begin
      upcoming_b <= next_rest_b[9:0];
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      closing <= 1'b0;
      settle <= 1'b0;
      open_a <= 1'b0;
      open_b <= 1'b0;
      avail_a <= 1'b0;
      avail_b <= 1'b0;
      pend_a <= 1'b0;
      pend_b <= 1'b0;
      head_a_valid <= 1'b0;
      next_a_valid <= 1'b0;
      head_b_valid <= 1'b0;
      next_b_valid <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      dest_pair <= 1'b1;
      // Each pass start loads the fetch pointers. The reset is there for gate simulation, where
      // the lowest bit's next state reads its own unknown output.
      fetch_a <= '0;
      fetch_b <= '0;
    end else begin
      // the first read of a pass waits a cycle only if the previous pass's last write goes to the same macro
      settle <= pass_done & ~final_pass & (entries <= 10'd256);
      out_valid <= go | (closing & out_space);
      out_last <= closing & out_space;
      pend_a <= read_run_a;
      pend_b <= read_run_b;

      if (start_pass) begin
        running <= start_entries != '0;
        closing <= start_entries == '0;
        final_pass <= 11'(start_entries) <= {start_length[9:0], 1'b0};
        entries <= start_entries;
        run_length <= start_length;
        dest_pair <= start ? 1'b1 : ~dest_pair;
        more_pairs <= ~(11'(start_entries) <= {start_length[9:0], 1'b0});
        pair_base <= '0;
        open_a <= 1'b1;
        open_b <= ~start_rest[10] & (start_rest != '0);
        if (11'(start_entries) > start_length) begin
          left_a <= start_length[9:0];
        end else begin
          left_a <= start_entries;
        end
        if (start_rest[10] || start_rest == '0) begin
          left_b <= '0;
        end else if (start_rest > start_length) begin
          left_b <= start_length[9:0];
        end else begin
          left_b <= start_rest[9:0];
        end
        fetch_a <= '0;
        fetch_b <= start_length[9:0];
        avail_a <= start_entries != '0;
        avail_b <= ~start_rest[10] & (start_rest != '0);
        head_a_valid <= 1'b0;
        next_a_valid <= 1'b0;
        head_b_valid <= 1'b0;
        next_b_valid <= 1'b0;
        pend_a <= 1'b0;
        pend_b <= 1'b0;
      end else begin
        if (pass_done) begin
          running <= 1'b0;
          closing <= 1'b1;
        end else if (closing && out_space) begin
          closing <= 1'b0;
        end

        // pair advance
        if (pair_done) begin
          pair_base <= next_base;
          left_a <= upcoming_a;
          left_b <= upcoming_b;
          open_a <= more_pairs & (upcoming_a != '0);
          open_b <= more_pairs & (upcoming_b != '0);
          more_pairs <= later_base < 12'(entries);
        end else begin
          more_pairs <= 12'(next_base) < 12'(entries);
          if (take_run_a) begin
            left_a <= left_a - 1'b1;
            open_a <= left_a != 10'd1;
          end
          if (take_run_b) begin
            left_b <= left_b - 1'b1;
            open_b <= left_b != 10'd1;
          end
        end

        // fetch pointers
        if (read_run_a) begin
          if (end_a) begin
            fetch_a <= jump_a[9:0];
            avail_a <= jump_a < 11'(entries);
          end else begin
            fetch_a <= fetch_a + 1'b1;
          end
        end
        if (read_run_b) begin
          if (end_b) begin
            fetch_b <= jump_b[9:0];
            avail_b <= jump_b < 11'(entries);
          end else begin
            fetch_b <= fetch_b + 1'b1;
          end
        end

        // channel occupancy
        if (take_run_a) begin
          head_a_valid <= next_a_valid | pend_a;
          next_a_valid <= next_a_valid & pend_a;
        end else begin
          head_a_valid <= head_a_valid | pend_a;
          next_a_valid <= next_a_valid | (head_a_valid & pend_a);
        end
        if (take_run_b) begin
          head_b_valid <= next_b_valid | pend_b;
          next_b_valid <= next_b_valid & pend_b;
        end else begin
          head_b_valid <= head_b_valid | pend_b;
          next_b_valid <= next_b_valid | (head_b_valid & pend_b);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_run_a) begin
      read_macro <= {read_pair, fetch_a[8]};
    end else begin
      read_macro <= {read_pair, fetch_b[8]};
    end
    out_final <= final_pass | closing;
    out_pair <= dest_pair;
  end

  assign read_data = mem_rd[64*read_macro +: 64];

  // entry registers run only during a tile's merge passes
  sfc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (running),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (take_run_a) begin
      if (next_a_valid) begin
        head_a <= next_a;
      end else if (pend_a) begin
        head_a <= read_data;
      end
    end else if (!head_a_valid && pend_a) begin
      head_a <= read_data;
    end
    if (pend_a && (take_run_a ? next_a_valid : head_a_valid)) begin
      next_a <= read_data;
    end

    if (take_run_b) begin
      if (next_b_valid) begin
        head_b <= next_b;
      end else if (pend_b) begin
        head_b <= read_data;
      end
    end else if (!head_b_valid && pend_b) begin
      head_b <= read_data;
    end
    if (pend_b && (take_run_b ? next_b_valid : head_b_valid)) begin
      next_b <= read_data;
    end
  end

  // write address
  // The clear on start_pass needs no enable term of its own, because a pass ends only in a go cycle.
  // The count has no reset and holds while rst_n is low.
  logic count_enable;
  logic count_clk;

  assign count_enable = rst_n & (start | go);

  sfc_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_enable),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (start_pass) begin
      write_count <= '0;
    end else begin
      write_count <= write_count + 1'b1;
    end
  end

  // merged entry out
  logic output_clk;

  sfc_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (go),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= select_a ? head_a : head_b;
    out_addr <= write_count;
  end

endmodule
