// ============================================================================
// power_window_tb.sv -- activity dump of one window of the workload run
// ============================================================================

`timescale 1ns/1ps

module power_window_tb;

  spur_canceller_tb bench ();

  // ==========================================================================
  // Window
  // ==========================================================================

  // +window=full dumps from +from_ns for +cycles clock cycles. +window=idle
  // dumps the DRX gap that the bench marks at the end of the workload case.
  string window;
  string dump_file;
  real   from_ns;
  real   to_ns;
  int    cycles;

  initial begin
    if (!$value$plusargs("window=%s", window) || !$value$plusargs("dump=%s", dump_file)) begin
      $display("ERROR give +window=full|idle and +dump=FILE");
      $finish;
    end

    if (window == "full") begin
      if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("cycles=%d", cycles)) begin
        $display("ERROR the full window needs +from_ns and +cycles");
        $finish;
      end
      #(from_ns);
      to_ns = from_ns + cycles * bench.period_ns;
    end else begin
      wait (bench.idle_start_ns >= 0.0);
      from_ns = $realtime;
    end

    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    $display("WINDOW %s start %0.3f", window, $realtime);

    if (window == "full") begin
      #(to_ns - from_ns);
    end else begin
      wait (bench.idle_end_ns >= 0.0);
    end
    $display("WINDOW %s end %0.3f", window, $realtime);
    $dumpflush;
    $finish;
  end

endmodule
