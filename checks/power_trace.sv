// Bench wrapper that records the activity of the design over one window of a run.
module power_trace;

  timeunit 1ns;
  timeprecision 1ps;

  `POWER_BENCH bench ();

  // The simulator counts toggles and high time from $dumpvars on and gives the run's end as
  // its duration, so the run ends with the window.
  initial begin : window
    real   from_ns;
    real   to_ns;
    string file;
    if ($value$plusargs("power_file=%s", file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)) begin
        $display("power_trace: no window given");
        $finish;
      end
      #(from_ns * 1ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #((to_ns - from_ns) * 1ns);
      $display("power_trace: window %0.1f to %0.1f ns", from_ns, $realtime / 1ns);
      $finish;
    end
  end

endmodule
