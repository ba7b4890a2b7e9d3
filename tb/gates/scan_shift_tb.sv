`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 5.0;
  localparam int PATTERN_BITS = 32 + 33 + 33 + 64;
  localparam int MAX_BITS = 4096;

  logic shift_clock = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [7:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic jtag_tdo;
  logic jtag_tdo_en;

  sfc_top dut (
    .clk(shift_clock),
    .rst_n(1'b1),
    .s_axis_tdata(128'b0),
    .s_axis_tuser(3'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .jtag_tck(shift_clock),
    .jtag_tms(1'b1),
    .jtag_tdi(1'b0),
    .jtag_tdo(jtag_tdo),
    .jtag_tdo_en(jtag_tdo_en),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // expected length and polarity of each chain
  int length [CHAINS];
  bit inverting [CHAINS];
  int longest = 0;
  int shortest = MAX_BITS;
  int shifts;
  bit stream [CHAINS][MAX_BITS];
  int errors = 0;
  int chain_errors [CHAINS];
  int cell_errors = 0;
  int cells_checked = 0;

  task automatic read_expectation();
    string path;
    int file;
    int chain;
    int bits;
    int polarity;
    int count = 0;
    if (!$value$plusargs("expect=%s", path))
      $fatal(1, "FAIL no +expect=<chain expectation file>");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "FAIL cannot open %s", path);
    while ($fscanf(file, "%d %d %d\n", chain, bits, polarity) == 3) begin
      if (chain < 0 || chain >= CHAINS || bits < 1 || bits + PATTERN_BITS > MAX_BITS)
        $fatal(1, "FAIL bad line for chain %0d in %s", chain, path);
      length[chain] = bits;
      inverting[chain] = polarity[0];
      count++;
    end
    $fclose(file);
    if (count != CHAINS)
      $fatal(1, "FAIL %s holds %0d chains, not %0d", path, count, CHAINS);
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
      shortest = length[chain] < shortest ? length[chain] : shortest;
    end
  endtask

  // input streams: alternating, walking one, walking zero and random bits, then a random load
  task automatic build_streams();
    int unsigned seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    shifts = PATTERN_BITS + longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int bit_number = 0;
      for (int i = 0; i < 32; i++)
        stream[chain][bit_number++] = i[0] ^ chain[0];
      for (int i = 0; i < 33; i++)
        stream[chain][bit_number++] = (i == (chain % 16) + 8);
      for (int i = 0; i < 33; i++)
        stream[chain][bit_number++] = (i != (chain % 16) + 8);
      while (bit_number < shifts)
        stream[chain][bit_number++] = $urandom % 2;
    end
  endtask

  task automatic check_cell(input int chain, input int position, input bit load_inversion, input logic qn);
    logic expected;
    expected = ~(stream[chain][shifts - 1 - position] ^ load_inversion);
    cells_checked++;
    if (qn !== expected) begin
      cell_errors++;
      if (cell_errors <= 10)
        $display("FAIL chain %0d position %0d holds QN %b, expected %b", chain, position, qn, expected);
    end
  endtask

  task automatic check_cells();
`include "scan_cells.svh"
  endtask

  // Every check looks at scan_out between edges, after edge number edge; a chain of length L shows
  // the bit applied before edge edge - L + 1 and is unknown before its first L edges.
  task automatic check_outputs(input int edge_count);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      logic seen;
      seen = scan_out[chain];
      if (edge_count < length[chain]) begin
        if (seen === 1'b0 || seen === 1'b1) begin
          chain_errors[chain]++;
          if (chain_errors[chain] <= 3)
            $display("FAIL chain %0d shows %b after %0d edges, before its first bit can arrive", chain, seen,
                     edge_count);
        end
        continue;
      end
      expected = stream[chain][edge_count - length[chain]] ^ inverting[chain];
      if (seen !== expected) begin
        chain_errors[chain]++;
        if (chain_errors[chain] <= 3)
          $display("FAIL chain %0d shows %b after %0d edges, expected %b", chain, seen, edge_count, expected);
      end
    end
  endtask

  initial begin
    read_expectation();
    build_streams();
    $display("shifting %0d bits into 16 chains of %0d to %0d cells", shifts, shortest, longest);

    for (int edge_count = 0; edge_count < shifts; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream[chain][edge_count];
      #(PERIOD / 2);
      shift_clock = 1'b1;
      #(PERIOD / 2);
      shift_clock = 1'b0;
      check_outputs(edge_count + 1);
      if ((edge_count + 1) % 500 == 0)
        $display("%0d edges", edge_count + 1);
    end
    check_cells();

    for (int chain = 0; chain < CHAINS; chain++) begin
      errors += chain_errors[chain];
      $display("chain %2d: length %0d, %s, %0d bits out checked, %0d mismatches", chain, length[chain],
               inverting[chain] ? "inverting" : "non-inverting", shifts - length[chain], chain_errors[chain]);
    end
    $display("%0d cells checked after the load, %0d mismatches", cells_checked, cell_errors);
    errors += cell_errors;
    if (errors == 0 && cells_checked > 0)
      $display("PASS scan_shift: 16 chains, %0d shift edges", shifts);
    else
      $display("FAIL scan_shift: %0d mismatches", errors);
    $finish;
  end

endmodule
