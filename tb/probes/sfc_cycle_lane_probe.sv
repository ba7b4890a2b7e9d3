module sfc_cycle_lane_probe (
  input logic        clk,
  input logic        in_ready,
  input logic        out_valid,
  input logic [63:0] out_data,
  input logic        out_last,
  input logic        bist_done,
  input logic [3:0]  bist_fail,
  input logic [3:0]  scan_out
);

  int          file = 0;
  longint      cycles = 0;
  string       prefix;

  // one file for each lane instance, named after the instance
  initial
    if ($value$plusargs("cycle_lane=%s", prefix)) begin
      file = $fopen({prefix, ".", $sformatf("%m")}, "w");
      if (file == 0)
        $fatal(1, "cycle probe cannot open %s.%m", prefix);
    end

  always @(posedge clk)
    if (file != 0) begin
      $fwrite(file, "%0d %b %b %h %b %b %h %h\n", cycles, in_ready, out_valid, out_data, out_last,
              bist_done, bist_fail, scan_out);
      cycles <= cycles + 1;
    end

  final
    if (file != 0) begin
      $fwrite(file, "END %0d\n", cycles);
      $fclose(file);
    end

endmodule

bind sfc_lane sfc_cycle_lane_probe u_cycle_lane_probe (
  .clk       (clk),
  .in_ready  (in_ready),
  .out_valid (out_valid),
  .out_data  (out_data),
  .out_last  (out_last),
  .bist_done (bist_done),
  .bist_fail (bist_fail),
  .scan_out  (scan_out)
);
