module scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam real SCAN_PERIOD_NS = 40.0;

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

  edm_chip dut (
    .adc_clk    (adc_clk),
    .adc_meas   (adc_meas),
    .adc_ref    (adc_ref),
    .host_clk   (host_clk),
    .host_valid (host_valid),
    .host_data  (host_data),
    .ring_clk   (ring_clk),
    .ring_load  (ring_load),
    .ring_din   (ring_din),
    .ring_dout  (ring_dout),
    .ring_rst_n (ring_rst_n),
    .laser_trig (laser_trig),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_clk   (scan_clk),
    .bist_mode  (bist_mode)
  );

  // CHAIN TABLE
  int chain_length [CHAINS];
  int longest;

  task automatic read_chains(string path);
    int file;
    int chain;
    int position;
    int group;
    string line;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open chain table %s", path);
    foreach (chain_length[i]) chain_length[i] = 0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %d %d", chain, position, group) != 3) continue;
      if (chain < 0 || chain >= CHAINS) $fatal(1, "chain %0d in the table", chain);
      if (position != chain_length[chain]) $fatal(1, "chain %0d skips position %0d", chain, position);
      chain_length[chain]++;
    end
    $fclose(file);
    longest = 0;
    foreach (chain_length[i]) begin
      if (chain_length[i] == 0) $fatal(1, "chain %0d is empty in the table", i);
      if (chain_length[i] > longest) longest = chain_length[i];
    end
  endtask

  // PATTERN
  // Each chain gets its own sequence, so that crossed chains show as well.
  bit pattern [CHAINS][];
  longint unsigned state;

  function automatic bit next_bit();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[31];
  endfunction

  // SCAN CLOCK
  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_PERIOD_NS / 2.0) scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0) scan_clk = 1'b0;
    end
  end

  task automatic scan_cycle();
    @(negedge scan_clk);
  endtask

  // SHIFT
  string chain_path;
  int rounds;
  int errors;
  int compared;

  initial begin
    adc_clk = 1'b0;
    ring_clk = 1'b0;
    adc_meas = '0;
    adc_ref = '0;
    ring_load = 1'b0;
    ring_din = 1'b0;
    laser_trig = 1'b0;
    bist_mode = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b0;

    if (!$value$plusargs("chains=%s", chain_path)) $fatal(1, "no +chains=TABLE");
    read_chains(chain_path);
    foreach (chain_length[i]) $display("chain %0d: %0d registers", i, chain_length[i]);

    // The pattern fills the longest chain, and the same number of rounds
    // again brings it out of every chain.
    rounds = 2 * longest + 2;
    state = 64'h5EED_0F5C_A11C_4A15;
    for (int i = 0; i < CHAINS; i++) begin
      pattern[i] = new[rounds];
      for (int r = 0; r < rounds; r++) pattern[i][r] = next_bit();
    end

    // Two cycles with scan_en low clear the slot counter.
    repeat (2) scan_cycle();
    scan_en = 1'b1;

    // Round r covers scan edges 4r to 4r+3, which clock groups 0 to 3. The
    // input is held for the whole round and taken by group 3 at its last
    // edge. The last register of a chain of n is group 0, so it shows the
    // bit of round r after edge 4(r+n-1), and the output is read after the
    // group 1 edge of each round.
    errors = 0;
    compared = 0;
    for (int r = 0; r < rounds; r++) begin
      for (int i = 0; i < CHAINS; i++) adc_meas[i] = pattern[i][r];
      scan_cycle();
      scan_cycle();
      for (int i = 0; i < CHAINS; i++) begin
        int source;
        source = r - chain_length[i] + 1;
        if (source < 0) continue;
        compared++;
        if (host_data[i] !== pattern[i][source]) begin
          errors++;
          if (errors <= 20)
            $display("chain %0d round %0d: out %b, expected %b (bit of round %0d)", i, r, host_data[i],
                     pattern[i][source], source);
        end
      end
      scan_cycle();
      scan_cycle();
    end

    $display("%0d scan cycles, %0d bits compared, %0d mismatches", 4 * rounds + 2, compared, errors);
    if (errors == 0 && compared >= CHAINS * longest) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
