module startup_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 10.0;
  localparam real RING_PERIOD_NS = 50.0;
  localparam int  CORE_RESET_CYCLES = 20;
  localparam int  RING_RESET_CYCLES = 4;

  // PINS
  logic        adc_clk;
  logic [11:0] adc_meas;
  logic [11:0] adc_ref;
  wire         host_clk;
  wire         host_valid;
  wire  [15:0] host_data;
  logic        ring_clk;
  logic        ring_load;
  logic        ring_din;
  wire         ring_dout;
  logic        ring_rst_n;
  logic        laser_trig;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        scan_clk;
  logic        bist_mode;

  edm_chip dut (.*);

  // CLOCKS
  // The ring clock is offset from the core clock, as it is asynchronous.
  initial begin
    adc_clk = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0) adc_clk = 1'b1;
      #(CORE_PERIOD_NS / 2.0) adc_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #13.7;
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  end

  // OUTPUT MONITOR
  // The host pins are checked at every core clock edge from the second edge
  // of the core reset on, and ring_dout at every ring clock edge from the
  // second edge of the ring reset on.
  bit host_armed;
  bit ring_armed;
  int unknown_host;
  int unknown_ring;
  int host_checks;
  int ring_checks;

  always @(negedge adc_clk) begin
    if (host_armed) begin
      host_checks++;
      if ($isunknown({host_valid, host_data}) || host_clk !== 1'b0) begin
        unknown_host++;
        if (unknown_host <= 10)
          $display("%0t: host_clk %b host_valid %b host_data %h", $realtime, host_clk, host_valid, host_data);
      end
    end
  end

  always @(posedge adc_clk) begin
    #(CORE_PERIOD_NS / 4.0);
    if (host_armed && host_clk !== 1'b1) begin
      unknown_host++;
      if (unknown_host <= 10) $display("%0t: host_clk %b after a rising core clock edge", $realtime, host_clk);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      ring_checks++;
      if ($isunknown(ring_dout)) begin
        unknown_ring++;
        if (unknown_ring <= 10) $display("%0t: ring_dout %b", $realtime, ring_dout);
      end
    end
  end

  // RING ACCESS
  // Bits go in most significant first, and the bits that come out during a
  // transfer are the response loaded at the previous strobe. The task ends
  // with ring_load high, so the next transfer or the caller lowers it.
  task automatic ring_exchange(input logic [47:0] command, output logic [47:0] response);
    for (int k = 47; k >= 0; k--) begin
      @(negedge ring_clk);
      response[k] = ring_dout;
      ring_load = 1'b0;
      ring_din = command[k];
    end
    @(negedge ring_clk);
    ring_load = 1'b1;
    ring_din = 1'b0;
  endtask

  // SEQUENCE
  logic [47:0] response;
  int errors;

  initial begin
    adc_meas = '0;
    adc_ref = '0;
    ring_load = 1'b0;
    ring_din = 1'b0;
    laser_trig = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_clk = 1'b0;
    bist_mode = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    errors = 0;

    // Both resets at their minimum length, from an unknown state.
    fork
      begin
        repeat (2) @(posedge adc_clk);
        host_armed = 1'b1;
        repeat (CORE_RESET_CYCLES - 2) @(posedge adc_clk);
        @(negedge adc_clk);
        rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge ring_clk);
        ring_armed = 1'b1;
        repeat (RING_RESET_CYCLES - 2) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join

    // Idle, then one read of the ID register.
    repeat (1000) @(posedge adc_clk);
    ring_exchange({2'b01, 14'h0000, 32'h0}, response);
    if (response !== '0) begin
      errors++;
      $display("response before the first access: %h", response);
    end
    ring_exchange('0, response);
    ring_exchange('0, response);
    @(negedge ring_clk);
    ring_load = 1'b0;
    $display("ID read response: %h", response);
    if (response[47:46] !== 2'b01 || response[45:32] !== 14'h0000 || response[31:8] !== 24'hED0A01) begin
      errors++;
      $display("ID read answered %h, expected status 01 and ID ED0A01xx", response);
    end
    repeat (100) @(posedge adc_clk);

    $display("%0d host checks with %0d unknown, %0d ring checks with %0d unknown", host_checks, unknown_host,
             ring_checks, unknown_ring);
    if (errors == 0 && unknown_host == 0 && unknown_ring == 0 && host_checks > 0 && ring_checks > 0) begin
      $display("STARTUP PASS");
    end else begin
      $display("STARTUP FAIL");
      $error("unknown outputs after reset");
    end
    $finish;
  end

endmodule
