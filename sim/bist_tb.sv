module bist_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real RING_PERIOD_NS = 50.0;
  localparam int  RESET_CYCLES = 20;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  RUN_LIMIT = 12000;      // cycles, about 10,300 expected

  // CORE PERIOD
  // 10 ns unless +core_period_ns gives another. It is read in a variable
  // initializer, which runs before every initial block, so the clock and the
  // reset length start from the same value.
  function automatic real core_period_arg();
    real period;
    if (!$value$plusargs("core_period_ns=%f", period)) begin
      period = 10.0;
    end
    return period;
  endfunction

  real core_period_ns = core_period_arg();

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
  initial begin
    adc_clk = 1'b0;
    $display("core period %0.3f ns", core_period_ns);
    if (core_period_ns <= 0.0) begin
      $fatal(1, "core period must be positive");
    end
    forever begin
      #(core_period_ns / 2.0) adc_clk = 1'b1;
      #(core_period_ns / 2.0) adc_clk = 1'b0;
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

  // SEQUENCE
  logic [8:0] expected_fail;
  int flag;
  int errors;
  int cycles;
  int reset_cycles;
  bit busy_seen;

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
    expected_fail = '0;
    if ($value$plusargs("expect_flag=%d", flag)) begin
      expected_fail[flag] = 1'b1;
      $display("expected fail flags %b", expected_fail);
    end

    // Both resets stay low for the longer of their minimum times. Below a
    // 10 ns core period the ring reset's four ring cycles are the longer.
    reset_cycles = $rtoi($ceil(RING_RESET_CYCLES * RING_PERIOD_NS / core_period_ns));
    if (reset_cycles < RESET_CYCLES) begin
      reset_cycles = RESET_CYCLES;
    end
    repeat (reset_cycles) @(posedge adc_clk);
    @(negedge adc_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(negedge adc_clk);

    // The rising edge of bist_mode starts the run. The pins show the BIST
    // status from the synchronizer's delay on.
    bist_mode = 1'b1;
    repeat (4) @(negedge adc_clk);
    cycles = 4;
    busy_seen = 0;
    while (host_valid !== 1'b1 && cycles < RUN_LIMIT) begin
      if ($isunknown({host_valid, host_data})) begin
        errors++;
        if (errors <= 10) $display("%0t: host_valid %b host_data %h during BIST", $realtime, host_valid, host_data);
      end
      if (host_data[15] === 1'b1) busy_seen = 1;
      @(negedge adc_clk);
      cycles++;
    end

    $display("BIST done after %0d cycles: host_valid %b, busy %b, fail flags %b", cycles, host_valid,
             host_data[15], host_data[8:0]);
    if (host_valid !== 1'b1) begin
      errors++;
      $display("no done flag within %0d cycles", RUN_LIMIT);
    end
    if (!busy_seen) begin
      errors++;
      $display("busy was never shown");
    end
    if (host_data !== {7'd0, expected_fail}) begin
      errors++;
      $display("host_data %h, expected %h", host_data, {7'd0, expected_fail});
    end

    // The result stays on the pins while bist_mode is high.
    repeat (20) @(negedge adc_clk);
    if (host_valid !== 1'b1 || host_data !== {7'd0, expected_fail}) begin
      errors++;
      $display("result did not hold: host_valid %b host_data %h", host_valid, host_data);
    end

    if (errors == 0) begin
      $display("BIST PASS");
    end else begin
      $display("BIST FAIL");
      $error("BIST result differs");
    end
    $finish;
  end

endmodule
