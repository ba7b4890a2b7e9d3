module sfc_bist_march #(
  parameter int                MACROS = 4,
  parameter int                WIDTH = 64,
  parameter logic [MACROS-1:0] NARROW = '0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    req,
  input  logic [MACROS-1:0]       sel,
  input  logic                    idle,
  output logic                    active,
  output logic                    done,
  output logic [MACROS-1:0]       fail,
  output logic [MACROS-1:0]       mem_ce,
  output logic                    mem_we,
  output logic [7:0]              mem_addr,
  output logic [WIDTH-1:0]        mem_wd,
  input  logic [MACROS*WIDTH-1:0] mem_rd,
  input  logic                    scan_en
);

  logic              armed;
  logic              tail;
  logic              start;
  logic              last_op;
  logic              gate_enable;
  logic              gated_clk;

  logic [2:0]        element;
  logic              second;
  logic [7:0]        count;
  logic              two_op;
  logic              down;
  logic              check;
  logic              expected;
  logic [MACROS-1:0] mismatch;

  assign start = req & armed & idle & ~active & ~tail & ~done;
  assign last_op = (element == 3'd5) & (&count);

  // run control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      active <= 1'b0;
      tail <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start) begin
        armed <= 1'b0;
      end else if (!req) begin
        armed <= 1'b1;
      end

      if (start) begin
        active <= 1'b1;
      end else if (!req || last_op) begin
        active <= 1'b0;
      end

      tail <= active & req & last_op;

      if (!req) begin
        done <= 1'b0;
      end else if (tail) begin
        done <= 1'b1;
      end
    end
  end

  // the sequencer and flags run only around a run
  assign gate_enable = active | tail | (req & armed);

  // closed gate outside a run, from the request to done
  assert property (@(posedge clk) disable iff (!rst_n) !(active | tail | (req & !done)) |-> !gate_enable);

  sfc_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // march c- sequencer
  // elements 0 to 5: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
  assign two_op = (element != 3'd0) & (element != 3'd5);
  assign down = (element >= 3'd3);

  always_ff @(posedge gated_clk) begin
    if (!active) begin
      element <= 3'd0;
      second <= 1'b0;
      count <= 8'd0;
      mem_ce <= (sel == '0) ? '1 : sel;
    end else if (two_op && !second) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      count <= count + 8'd1;
      if (&count) begin
        element <= element + 3'd1;
      end
    end
  end

  assign mem_we = (element == 3'd0) | second;
  assign mem_addr = count ^ {8{down}};
  assign mem_wd = {WIDTH{element[0]}};

  // compare
  // a read dropped by an abort leaves no check behind, so stale data can't reach the flags
  always_ff @(posedge gated_clk) begin
    check <= active & req & ~mem_we;
    expected <= ~element[0];
  end

  always_comb begin
    for (int k = 0; k < MACROS; k++) begin
      if (NARROW[k]) begin
        mismatch[k] = |(mem_rd[k*WIDTH +: WIDTH/2] ^ {(WIDTH/2){expected}});
      end else begin
        mismatch[k] = |(mem_rd[k*WIDTH +: WIDTH] ^ {WIDTH{expected}});
      end
    end
  end

  // fail flags have no reset so that a result survives a core reset
  always_ff @(posedge gated_clk) begin
    if (start) begin
      fail <= '0;
    end else if (check) begin
      fail <= fail | (mem_ce & mismatch);
    end
  end

endmodule
