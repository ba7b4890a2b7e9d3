`timescale 1ns/1ps

module sfc_power_tb;

  sfc_tb bench ();

  string dump_file = "activity.saif";
  string stop = "end";
  longint start_ps;
  longint start_cycle;

  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // The SAIF writer counts every state's time from the start of the run, so the dump always starts at
  // time 0. One run stops where the window opens and one where it closes, and the window's activity is
  // their difference.
  task automatic open_window(input string name);
    start_ps = now_ps();
    start_cycle = bench.cycle;
    if (stop == "start") begin
      $display("POWER WINDOW %s opens at %0d ps", name, start_ps);
      $finish;
    end
  endtask

  task automatic close_window(input string name);
    $display("POWER WINDOW %s from %0d ps to %0d ps, %0d cycles", name, start_ps, now_ps(),
             bench.cycle - start_cycle);
    $finish;
  endtask

  // The workload window runs from the first configuration beat to the last trailer, the span that the
  // bench's tile_cycles figure counts. The BIST window is the first run of the bist test, which selects
  // every macro, from the lanes' request to their done.
  initial begin
    void'($value$plusargs("dump=%s", dump_file));
    void'($value$plusargs("stop=%s", stop));
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    @(posedge bench.clk);
    case (bench.test_name)
      "workload": begin
        wait (bench.first_config_cycle >= 0);
        @(negedge bench.clk);
        open_window("workload");
        wait (bench.tiles_checked == bench.tile_count);
        @(negedge bench.clk);
        close_window("workload");
      end
      "bist": begin
        @(posedge bench.dut.u_lane0.bist_req);
        open_window("bist");
        @(posedge bench.dut.u_lane0.bist_done);
        @(negedge bench.clk);
        close_window("bist");
      end
      default: begin
        $display("BENCH FAIL no power window for test %s", bench.test_name);
        $fatal(1, "no power window for test %s", bench.test_name);
      end
    endcase
  end

endmodule
