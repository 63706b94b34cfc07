module activity_top;
  timeunit 1ns;
  timeprecision 1ps;

  edm_tb bench ();

  // TRACE WINDOW
  // The whole run is dumped unless a window is given. Arrays are dumped only
  // where the simulator is told to, and the activity script refuses a trace
  // that lacks the register arrays.
  string trace_path;
  real   from_ns;
  real   to_ns;
  bit    to_given;

  initial begin
    trace_path = "activity.vcd";
    void'($value$plusargs("activity_trace=%s", trace_path));
    from_ns = 0.0;
    void'($value$plusargs("activity_from_ns=%f", from_ns));
    to_given = $value$plusargs("activity_to_ns=%f", to_ns);
    if (from_ns < 0.0) $fatal(1, "+activity_from_ns=%0.3f is negative", from_ns);
    if (to_given && to_ns <= from_ns) $fatal(1, "+activity_to_ns=%0.3f is not after +activity_from_ns=%0.3f", to_ns, from_ns);

    $dumpfile(trace_path);
    $dumpvars(0, bench.dut);
    if (from_ns > 0.0) begin
      $dumpoff;
      #(from_ns);
      $dumpon;
    end
    $display("ACTIVITY TRACE on at %0.3f ns", $realtime);

    if (to_given) begin
      #(to_ns - $realtime);
      $dumpoff;
      $dumpflush;
      $display("ACTIVITY TRACE off at %0.3f ns", $realtime);
    end
  end

endmodule
