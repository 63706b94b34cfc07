module scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int GROUPS = 4;
  localparam int LIMIT_PERCENT = 30;  // registers clocked on one shift edge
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

  int flop_group [$];
  string flop_name [$];

  task automatic read_chains(string path);
    int file;
    int chain;
    int position;
    int group;
    string name;
    string line;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open chain table %s", path);
    foreach (chain_length[i]) chain_length[i] = 0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %d %d %s", chain, position, group, name) != 4) continue;
      if (chain < 0 || chain >= CHAINS) $fatal(1, "chain %0d in the table", chain);
      if (position != chain_length[chain]) $fatal(1, "chain %0d skips position %0d", chain, position);
      if (group < 0 || group >= GROUPS) $fatal(1, "group %0d in the table", group);
      chain_length[chain]++;
      flop_group.push_back(group);
      flop_name.push_back(name);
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

  // CLOCKS PER SHIFT EDGE
  // The slot counter opens one group per scan_clk cycle, so the window of a
  // shift edge runs from a rising edge of scan_clk at T up to T + 40 ns. A
  // register clock counts in the window that holds the time of its rise,
  // whatever the order of the delta cycles at that time.
  scan_clock_taps taps ();

  bit shifting;
  int last_edge [];  // edge of each register's latest rise, -1 before the first
  int edge_index;
  int edge_flops [GROUPS];
  int largest [GROUPS];
  int largest_total;
  int shift_edges;
  int counted_edges;
  int crowded_edges;
  int mixed_edges;
  int repeated_rises;
  int unknown_clocks;

  always @(posedge scan_clk) if (shifting) shift_edges++;

  function automatic void close_edge();
    int total;
    int groups_clocked;
    if (edge_index < 0) return;
    total = 0;
    groups_clocked = 0;
    for (int g = 0; g < GROUPS; g++) begin
      total += edge_flops[g];
      if (edge_flops[g] > 0) groups_clocked++;
      if (edge_flops[g] > largest[g]) largest[g] = edge_flops[g];
    end
    if (total > largest_total) largest_total = total;
    if (100 * total > LIMIT_PERCENT * flop_name.size()) begin
      crowded_edges++;
      if (crowded_edges <= 5)
        $display("edge at %0.1f ns clocks %0d of %0d registers", SCAN_PERIOD_NS * (edge_index + 0.5), total,
                 flop_name.size());
    end
    if (groups_clocked > 1) begin
      mixed_edges++;
      if (mixed_edges <= 5)
        $display("edge at %0.1f ns clocks groups 0 to 3 with %0d %0d %0d %0d registers",
                 SCAN_PERIOD_NS * (edge_index + 0.5), edge_flops[0], edge_flops[1], edge_flops[2], edge_flops[3]);
    end
    counted_edges++;
    foreach (edge_flops[g]) edge_flops[g] = 0;
  endfunction

  function automatic void clock_change(int index, logic value);
    int edge_now;
    if (!shifting) return;
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown_clocks++;
      if (unknown_clocks <= 5) $display("clock of %s is %b at %0.3f ns", flop_name[index], value, $realtime);
      return;
    end
    if (value == 1'b0) return;

    edge_now = int'($floor(($realtime - SCAN_PERIOD_NS / 2.0) / SCAN_PERIOD_NS));
    if (edge_now != edge_index) begin
      close_edge();
      edge_index = edge_now;
    end
    if (last_edge[index] == edge_now) begin
      repeated_rises++;
      if (repeated_rises <= 5) $display("clock of %s rises twice at the edge of %0.1f ns", flop_name[index],
                                        SCAN_PERIOD_NS * (edge_now + 0.5));
      return;
    end
    last_edge[index] = edge_now;
    edge_flops[flop_group[index]]++;
  endfunction

  function automatic bit check_edges();
    int never_clocked;
    bit pass;
    close_edge();
    never_clocked = 0;
    foreach (last_edge[i]) begin
      if (last_edge[i] >= 0) continue;
      never_clocked++;
      if (never_clocked <= 5) $display("clock of %s never rises in shift", flop_name[i]);
    end

    for (int g = 0; g < GROUPS; g++)
      $display("EDGE group %0d largest %0d of %0d (%0.1f%%)", g, largest[g], flop_name.size(),
               100.0 * largest[g] / flop_name.size());
    $display("EDGE all groups largest %0d of %0d (%0.1f%%), limit %0d%%", largest_total, flop_name.size(),
             100.0 * largest_total / flop_name.size(), LIMIT_PERCENT);
    $display("EDGE %0d shift edges, %0d with clocks, %0d registers watched of %0d in the table",
             shift_edges, counted_edges, taps.WATCHED, flop_name.size());
    $display("EDGE %0d over the limit, %0d with two groups, %0d never clocked, %0d clocked twice, %0d unknown",
             crowded_edges, mixed_edges, never_clocked, repeated_rises, unknown_clocks);

    pass = taps.WATCHED == flop_name.size() && shift_edges > 0 && crowded_edges == 0 && mixed_edges == 0
           && never_clocked == 0 && repeated_rises == 0 && unknown_clocks == 0;
    if (pass) $display("EDGE PASS");
    else $display("EDGE FAIL");
    return pass;
  endfunction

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

    last_edge = new[flop_name.size()];
    foreach (last_edge[i]) last_edge[i] = -1;
    edge_index = -1;

    // Two cycles with scan_en low clear the slot counter.
    repeat (2) scan_cycle();
    scan_en = 1'b1;
    shifting = 1'b1;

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
    if (check_edges() && errors == 0 && compared >= CHAINS * longest) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
