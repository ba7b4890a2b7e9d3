module sfc_cycle_top_probe (
  input logic         clk,
  input logic         s_axis_tready,
  input logic [127:0] m_axis_tdata,
  input logic [7:0]   m_axis_tuser,
  input logic         m_axis_tlast,
  input logic         m_axis_tvalid,
  input logic         jtag_tdo,
  input logic         jtag_tdo_en,
  input logic [15:0]  scan_out
);

  int          file = 0;
  longint      cycles = 0;
  string       path;

  initial
    if ($value$plusargs("cycle_top=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0)
        $fatal(1, "cycle probe cannot open %s", path);
    end

  // every output port, sampled at each rising edge of clk before the edge takes effect
  always @(posedge clk)
    if (file != 0) begin
      $fwrite(file, "%0d %b %h %h %b %b %b %b %h\n", cycles, s_axis_tready, m_axis_tdata, m_axis_tuser,
              m_axis_tlast, m_axis_tvalid, jtag_tdo, jtag_tdo_en, scan_out);
      cycles <= cycles + 1;
    end

  final
    if (file != 0) begin
      $fwrite(file, "END %0d\n", cycles);
      $fclose(file);
    end

endmodule

bind sfc_top sfc_cycle_top_probe u_cycle_top_probe (
  .clk           (clk),
  .s_axis_tready (s_axis_tready),
  .m_axis_tdata  (m_axis_tdata),
  .m_axis_tuser  (m_axis_tuser),
  .m_axis_tlast  (m_axis_tlast),
  .m_axis_tvalid (m_axis_tvalid),
  .jtag_tdo      (jtag_tdo),
  .jtag_tdo_en   (jtag_tdo_en),
  .scan_out      (scan_out)
);
