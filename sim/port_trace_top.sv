module port_trace_top;
  timeunit 1ps;
  timeprecision 1ps;

  edm_tb bench ();

  // PORT RECORD
  // A line is written at every change of an output port of the chip, with
  // the time in ps and the values of all of them. A port that changes twice
  // in one time step gives two lines there, and the comparison keeps the last.
  string trace_path;
  int    trace;

  function automatic void record();
    if (trace != 0)
      $fwrite(trace, "%0d %h %h %h %h\n", $time,
              bench.dut.host_clk, bench.dut.host_valid, bench.dut.host_data, bench.dut.ring_dout);
  endfunction

  initial begin
    if (!$value$plusargs("port_trace=%s", trace_path)) $fatal(1, "no +port_trace=FILE given");
    trace = $fopen(trace_path, "w");
    if (trace == 0) $fatal(1, "cannot write %s", trace_path);
    $fwrite(trace, "ports host_clk:%0d host_valid:%0d host_data:%0d ring_dout:%0d\n",
            $bits(bench.dut.host_clk), $bits(bench.dut.host_valid), $bits(bench.dut.host_data),
            $bits(bench.dut.ring_dout));
    record();
  end

  always @(bench.dut.host_clk, bench.dut.host_valid, bench.dut.host_data, bench.dut.ring_dout)
    record();

  // The end line tells a finished run from one that was cut off.
  final begin
    if (trace != 0) begin
      $fwrite(trace, "end %0d\n", $time);
      $fclose(trace);
    end
  end

endmodule
