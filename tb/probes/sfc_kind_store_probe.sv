module sfc_kind_store_probe (
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic             stage_write,
  input logic             stage_read,
  input logic             bypass,
  input logic             landing,
  input logic             pop,
  input logic [7:0]       write_pointer,
  input logic [7:0]       read_pointer,
  input logic [2:0]       input_kind,
  input logic [255:0][2:0] kind_store,
  input logic [7:0]       m_axis_tuser
);

  localparam int TRACKED = 2;
  localparam logic [TRACKED-1:0][7:0] ROWS = {8'd163, 8'd90};

  // Each tracked row is modelled three times: as written, with its gate held open in mission mode
  // (open), and with its gate opened by every staging write but its own (others).
  typedef struct {
    int unsigned beat;
    int          slot;
    logic [2:0]  kind;
    bit          open_changed;
    bit          others_changed;
  } row_read;

  int unsigned cycle = 0;
  int unsigned writes = 0;
  int unsigned reads = 0;
  int unsigned bypasses = 0;
  int unsigned wraps = 0;
  int unsigned resets = 0;
  int unsigned scan_cycles = 0;
  int          highest = -1;
  int unsigned store_mismatches = 0;
  int unsigned kind_mismatches = 0;
  int unsigned incoming_beats = 0;
  int unsigned popped_beats = 0;
  logic        reset_before = 1'b0;
  row_read     pending [$];

  int unsigned row_writes [TRACKED];
  int unsigned row_reads [TRACKED];
  int unsigned row_shown [TRACKED];
  int unsigned row_flushed [TRACKED];
  int unsigned row_unknown [TRACKED];
  int unsigned row_longest [TRACKED];
  int unsigned row_after_others [TRACKED];
  int unsigned open_changed [TRACKED];
  int unsigned open_shown [TRACKED];
  int unsigned others_changed [TRACKED];
  int unsigned others_shown [TRACKED];
  int unsigned written_cycle [TRACKED];
  int unsigned others_since [TRACKED];
  int unsigned different_since [TRACKED];
  int unsigned kind_writes [8];

  logic [2:0]  good [TRACKED];
  logic [2:0]  open [TRACKED];
  logic [2:0]  others [TRACKED];
  bit          good_known [TRACKED];
  bit          open_known [TRACKED];
  bit          others_known [TRACKED];

  initial begin
    foreach (kind_writes[kind])
      kind_writes[kind] = 0;
    for (int slot = 0; slot < TRACKED; slot++) begin
      row_writes[slot] = 0;
      row_reads[slot] = 0;
      row_shown[slot] = 0;
      row_flushed[slot] = 0;
      row_unknown[slot] = 0;
      row_longest[slot] = 0;
      row_after_others[slot] = 0;
      open_changed[slot] = 0;
      open_shown[slot] = 0;
      others_changed[slot] = 0;
      others_shown[slot] = 0;
      written_cycle[slot] = 0;
      others_since[slot] = 0;
      different_since[slot] = 0;
      good_known[slot] = 0;
      open_known[slot] = 0;
      others_known[slot] = 0;
    end
  end

  always @(posedge clk) begin
    cycle++;

    // beats at the write stream, in the order they entered the skid and stream registers
    if (pop) begin
      while (pending.size() != 0 && pending[0].beat < popped_beats) begin
        kind_mismatches++;
        $display("KIND_STORE_MISMATCH cycle %0d: row %0d's beat %0d was not seen leaving", cycle,
                 ROWS[pending[0].slot], pending[0].beat);
        void'(pending.pop_front());
      end
      if (pending.size() != 0 && pending[0].beat == popped_beats) begin
        if (m_axis_tuser[2:0] != pending[0].kind) begin
          kind_mismatches++;
          $display("KIND_STORE_MISMATCH cycle %0d: row %0d's beat leaves with kind %0d, read as %0d", cycle,
                   ROWS[pending[0].slot], m_axis_tuser[2:0], pending[0].kind);
        end
        row_shown[pending[0].slot]++;
        if (pending[0].open_changed)
          open_shown[pending[0].slot]++;
        if (pending[0].others_changed)
          others_shown[pending[0].slot]++;
        void'(pending.pop_front());
      end
      popped_beats++;
    end

    // a core reset empties the fifo and the stream registers
    if (!rst_n) begin
      if (!reset_before)
        resets++;
      foreach (pending[index])
        row_flushed[pending[index].slot]++;
      pending.delete();
      incoming_beats = 0;
      popped_beats = 0;
    end else begin
      if (stage_write) begin
        writes++;
        kind_writes[input_kind]++;
        if (int'(write_pointer) > highest)
          highest = int'(write_pointer);
        if (write_pointer == 8'd255)
          wraps++;
      end
      if (stage_read)
        reads++;
      if (bypass)
        bypasses++;
    end
    reset_before = !rst_n;
    if (scan_en)
      scan_cycles++;

    for (int slot = 0; slot < TRACKED; slot++) begin
      bit own;
      bit other;
      row_read entry;
      own = stage_write && write_pointer == ROWS[slot];
      other = stage_write && write_pointer != ROWS[slot];

      if (good_known[slot] && kind_store[ROWS[slot]] != good[slot]) begin
        store_mismatches++;
        $display("KIND_STORE_MISMATCH cycle %0d: row %0d holds %0d, modelled %0d", cycle, ROWS[slot],
                 kind_store[ROWS[slot]], good[slot]);
      end

      if (rst_n && stage_read && read_pointer == ROWS[slot]) begin
        row_reads[slot]++;
        if (cycle - written_cycle[slot] > row_longest[slot])
          row_longest[slot] = cycle - written_cycle[slot];
        if (others_since[slot] != 0)
          row_after_others[slot]++;
        if (!open_known[slot] || !others_known[slot])
          row_unknown[slot]++;
        $write("KIND_STORE_READ cycle=%0d row=%0d kind=%0d open=%0d others=%0d", cycle, ROWS[slot], good[slot],
               open[slot], others[slot]);
        $display(" waited=%0d other_writes=%0d different=%0d", cycle - written_cycle[slot], others_since[slot],
                 different_since[slot]);
        // the beat lands in the next cycle, after the one that may enter in this cycle
        entry.beat = incoming_beats + int'(landing | bypass);
        entry.slot = slot;
        entry.kind = good[slot];
        entry.open_changed = open_known[slot] && open[slot] != good[slot];
        entry.others_changed = others_known[slot] && others[slot] != good[slot];
        pending.push_back(entry);
        open_changed[slot] += int'(entry.open_changed);
        others_changed[slot] += int'(entry.others_changed);
      end

      if (own || scan_en) begin
        good[slot] = input_kind;
        good_known[slot] = 1'b1;
      end
      if (own || !scan_en) begin
        open[slot] = input_kind;
        open_known[slot] = 1'b1;
      end
      if (other || scan_en) begin
        others[slot] = input_kind;
        others_known[slot] = 1'b1;
      end
      if (rst_n && own) begin
        row_writes[slot]++;
        written_cycle[slot] = cycle;
        others_since[slot] = 0;
        different_since[slot] = 0;
      end else if (rst_n && other) begin
        others_since[slot]++;
        if (good_known[slot] && input_kind != good[slot])
          different_since[slot]++;
      end
    end

    if (rst_n && (landing || bypass))
      incoming_beats++;
  end

  final begin
    string kinds;
    kinds = "";
    foreach (kind_writes[kind])
      if (kind_writes[kind] != 0)
        kinds = {kinds, kinds == "" ? "" : ",", $sformatf("%0d:%0d", kind, kind_writes[kind])};
    $display("KIND_STORE writes=%0d reads=%0d bypasses=%0d highest=%s wraps=%0d resets=%0d scan=%0d kinds=%s mismatches=%0d",
             writes, reads, bypasses, highest < 0 ? "none" : $sformatf("%0d", highest), wraps, resets, scan_cycles,
             kinds == "" ? "none" : kinds, store_mismatches + kind_mismatches);
    for (int slot = 0; slot < TRACKED; slot++) begin
      $write("KIND_ROW row=%0d writes=%0d reads=%0d shown=%0d longest=%0d after_others=%0d", ROWS[slot],
             row_writes[slot], row_reads[slot], row_shown[slot], row_longest[slot], row_after_others[slot]);
      $display(" open_changed=%0d open_shown=%0d others_changed=%0d others_shown=%0d unknown=%0d flushed=%0d",
               open_changed[slot], open_shown[slot], others_changed[slot], others_shown[slot], row_unknown[slot],
               row_flushed[slot]);
    end
  end

endmodule

bind sfc_outbuf sfc_kind_store_probe u_kind_store_probe (
  .clk           (clk),
  .rst_n         (rst_n),
  .scan_en       (scan_en),
  .stage_write   (stage_write),
  .stage_read    (stage_read),
  .bypass        (bypass),
  .landing       (landing),
  .pop           (pop),
  .write_pointer (write_pointer),
  .read_pointer  (read_pointer),
  .input_kind    (input_kind),
  .kind_store    (kind_store),
  .m_axis_tuser  (m_axis_tuser)
);
