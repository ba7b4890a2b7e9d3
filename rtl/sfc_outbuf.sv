module sfc_outbuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [2:0]   beat_kind,
  output logic         beat_room,
  output logic         stg_ce,
  output logic         stg_we,
  output logic [7:0]   stg_addr,
  output logic [127:0] stg_wd,
  input  logic [127:0] stg_rd,
  output logic [127:0] m_axis_tdata,
  output logic [7:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         tile_done
);

  localparam logic [2:0] KIND_TRAILER = 3'd6;

  // beats that can still arrive after the room flag falls are covered by this margin
  localparam logic [8:0] ROOM_LIMIT = 9'd240;

  logic         input_valid;
  logic [127:0] input_data;
  logic [2:0]   input_kind;

  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [8:0]   fill;
  logic [8:0]   fill_next;
  logic [255:0][2:0] kind_store;

  logic         landing;
  logic [2:0]   landing_kind;
  logic [1:0]   skid_count;
  logic [1:0][127:0] skid_data;
  logic [1:0][2:0]   skid_kind;

  logic         pop;
  logic         staging_empty;
  logic         bypass;
  logic         stage_write;
  logic         stage_read;
  logic [1:0]   held;
  logic [1:0]   skid_count_next;
  logic         incoming;
  logic [127:0] incoming_data;
  logic [2:0]   incoming_kind;
  logic         stream_load;
  logic         stream_take;
  logic [127:0] stream_data;
  logic [2:0]   stream_kind;

  logic         input_clk;
  logic         skid0_load;
  logic         skid1_clk;
  logic         stream_clk;
  logic         control_clk;

  // bypass register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= beat_valid;
    end
  end

  sfc_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= beat_data;
    input_kind <= beat_kind;
  end

  // staging fifo, one access a cycle, writes first
  assign pop = m_axis_tvalid & m_axis_tready;
  assign staging_empty = (fill == 9'd0);
  // two skid entries keep the read decision off m_axis_tready and still allow a read every cycle
  assign held = {1'b0, m_axis_tvalid} + skid_count + {1'b0, landing};
  assign bypass = input_valid & staging_empty & ~landing & (skid_count == 2'd0);
  assign stage_write = input_valid & ~bypass;
  assign stage_read = ~stage_write & ~staging_empty & (held <= 2'd2);
  assign fill_next = fill + {8'h0, stage_write} - {8'h0, stage_read};

  assign stg_ce = stage_write | stage_read;
  assign stg_we = stage_write;
  assign stg_addr = stage_write ? write_pointer : read_pointer;
  assign stg_wd = input_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      fill <= 9'd0;
      beat_room <= 1'b0;
      landing <= 1'b0;
    end else begin
      fill <= fill_next;
      beat_room <= (fill_next < ROOM_LIMIT);
      landing <= stage_read;
      if (stage_write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (stage_read) begin
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  // kind store, one gate a row
  for (genvar row = 0; row < 256; row++) begin : g_kind_row
    logic row_clk;

    sfc_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_write & (write_pointer == 8'(row))),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      kind_store[row] <= input_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_read) begin
      landing_kind <= kind_store[read_pointer];
    end
  end

  // skid and stream registers, read data is captured in the cycle after the read
  assign incoming = landing | bypass;
  assign incoming_data = landing ? stg_rd : input_data;
  assign incoming_kind = landing ? landing_kind : input_kind;
  assign stream_load = pop | ~m_axis_tvalid;
  assign stream_data = (skid_count != 2'd0) ? skid_data[0] : incoming_data;
  assign stream_kind = (skid_count != 2'd0) ? skid_kind[0] : incoming_kind;
  assign skid_count_next = skid_count + {1'b0, incoming} - {1'b0, stream_load & (skid_count != 2'd0)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      skid_count <= 2'd0;
      tile_done <= 1'b0;
    end else begin
      tile_done <= pop & m_axis_tlast;
      if (stream_load) begin
        m_axis_tvalid <= (skid_count != 2'd0) | incoming;
        skid_count <= (skid_count == 2'd0) ? 2'd0 : skid_count_next;
      end else begin
        skid_count <= skid_count_next;
      end
    end
  end

  assign stream_take = stream_load & ((skid_count != 2'd0) | incoming);

  sfc_clock_gate u_stream_gate (
    .clk       (clk),
    .enable    (stream_take),
    .scan_en   (scan_en),
    .gated_clk (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    m_axis_tdata <= stream_data;
  end

  // tlast and tuser are control outputs, so they are known from the reset on
  // their gate opens in reset too, because the flops have no asynchronous reset
  sfc_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (!rst_n | stream_take),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      m_axis_tuser <= '0;
      m_axis_tlast <= 1'b0;
    end else begin
      m_axis_tuser <= {(stream_kind == KIND_TRAILER) ? stream_data[51:48] : 4'h0, 1'b0, stream_kind};
      m_axis_tlast <= (stream_kind == KIND_TRAILER);
    end
  end

  // skid entries, entry 0 is the older
  // Entry 1 is read only at a count of two. Its gate leaves out stream_load, so entry 1 is also
  // written when the count stays at one, which keeps m_axis_tready off this enable.
  assign skid0_load = (stream_load & (skid_count == 2'd2)) | (incoming & (skid_count_next == 2'd1) & ((skid_count == 2'd0) | stream_load));

  sfc_clock_gate u_skid1_gate (
    .clk       (clk),
    .enable    (incoming & (skid_count != 2'd0)),
    .scan_en   (scan_en),
    .gated_clk (skid1_clk)
  );

  // Entry 0 keeps its multiplexer, because its load follows m_axis_tready, which arrives too late
  // for a gate's enable.
  always_ff @(posedge clk) begin
    if (skid0_load) begin
      if (skid_count == 2'd2) begin
        skid_data[0] <= skid_data[1];
        skid_kind[0] <= skid_kind[1];
      end else begin
        skid_data[0] <= incoming_data;
        skid_kind[0] <= incoming_kind;
      end
    end
  end

  always_ff @(posedge skid1_clk) begin
    skid_data[1] <= incoming_data;
    skid_kind[1] <= incoming_kind;
  end

endmodule
