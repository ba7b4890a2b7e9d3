module sfc_head_latency_probe (
  input logic       clk,
  input logic       armed,
  input logic       timing,
  input logic       payload_out,
  input logic [4:0] age
);

  int unsigned heads = 0;
  int unsigned stopped = 0;
  int unsigned largest = 0;
  int unsigned heads_by_age [32];
  logic        timing_before = 1'b0;

  initial
    foreach (heads_by_age[index])
      heads_by_age[index] = 0;

  // heads whose first payload beat is out, by age in that cycle
  always @(posedge clk) begin
    if (armed && timing && payload_out) begin
      heads <= heads + 1;
      heads_by_age[age] <= heads_by_age[age] + 1;
      if (age > largest)
        largest <= age;
    end
  end

  // a timed head that ends without a payload beat (no ready, reset or tile end) is counted apart
  always @(posedge clk) begin
    timing_before <= armed && timing && !payload_out;
    if (timing_before && !timing)
      stopped <= stopped + 1;
  end

  final begin
    string histogram;
    histogram = "";
    for (int index = 31; index >= 0; index--)
      if (heads_by_age[index] != 0)
        histogram = {histogram, $sformatf(" %0d:%0d", index, heads_by_age[index])};
    if (heads == 0)
      $display("HEAD_LATENCY heads=0 stopped=%0d max=none histogram", stopped);
    else
      $display("HEAD_LATENCY heads=%0d stopped=%0d max=%0d histogram%s", heads, stopped, largest, histogram);
  end

endmodule

bind sfc_top sfc_head_latency_probe u_head_latency_probe (
  .clk         (clk),
  .armed       (head_check_armed),
  .timing      (head_timing),
  .payload_out (payload_out),
  .age         (head_age)
);
