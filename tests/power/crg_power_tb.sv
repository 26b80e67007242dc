// Workload activity window

`timescale 1ns/1ps

module crg_power_tb;

  crg_tb bench ();

  string activity_file;
  real from_ns;
  real to_ns;

  // Dump the netlist's activity between two marks of the workload run
  // The SAIF writer ignores $dumpoff, so the run ends with the window.
  initial begin
    if ($value$plusargs("activity=%s", activity_file)) begin
      if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns))
        $fatal(1, "activity: +from_ns and +to_ns are needed with +activity");
      #(from_ns);
      $display("activity: dump to %s from %0.1f ns", activity_file, $realtime);
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("activity: window closed at %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule
