module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] mem [256];
  logic [31:0] stuck_mask;
  string       stuck_path;
  int          stuck_bit;

  // true when the instance path, or the path of its parent, ends in the given names
  function automatic bit path_match(string path, string suffix);
    string clean;
    string parent;
    clean = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        clean = {clean, path.substr(i, i)};
      end
    end
    parent = clean;
    for (int i = clean.len() - 1; i > 0; i--) begin
      if (clean[i] == ".") begin
        parent = clean.substr(0, i - 1);
        break;
      end
    end
    return ends_with(clean, suffix) || ends_with(parent, suffix);
  endfunction

  function automatic bit ends_with(string text, string suffix);
    int start;
    start = text.len() - suffix.len();
    if (start < 0) begin
      return 1'b0;
    end
    if (text.substr(start, text.len() - 1) != suffix) begin
      return 1'b0;
    end
    // a netlist flattened for simulation may prefix each instance name with "u_"
    return start == 0 || text[start - 1] == "." || text[start - 1] == "_";
  endfunction

  // +stuck_macro=<path suffix> +stuck_bit=<n> sticks one read bit of one instance at 1, so that a
  // bench can check that BIST finds that macro and no other
  initial begin
    stuck_mask = '0;
    stuck_path = "";
    stuck_bit = 0;
    void'($value$plusargs("stuck_macro=%s", stuck_path));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    if (stuck_path != "" && path_match($sformatf("%m"), stuck_path)) begin
      stuck_mask[stuck_bit] = 1'b1;
      $display("%m: read bit %0d stuck at 1", stuck_bit);
    end
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in] | stuck_mask;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
