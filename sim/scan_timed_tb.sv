module scan_timed_tb;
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

  edm_chip dut (.*);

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

  // FLUSH PATTERN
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

  // Four scan cycles shift every chain by one place, groups 0 to 3 in turn.
  task automatic scan_round();
    repeat (4) scan_cycle();
  endtask

  // UNLOAD RECORD
  // One line per chain, its bits from position 0 to the scan output, as
  // 0, 1, x or z.
  string unload [CHAINS];

  function automatic int unsigned checksum(string bits);
    int unsigned hash;
    hash = 32'h811C_9DC5;
    for (int k = 0; k < bits.len(); k++) hash = (hash ^ bits[k]) * 32'h0100_0193;
    return hash;
  endfunction

  task automatic write_unload(string path);
    int file;
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "cannot write %s", path);
    foreach (unload[i]) $fdisplay(file, "chain %0d %s", i, unload[i]);
    $fclose(file);
  endtask

  function automatic int compare_unload(string path);
    int file;
    int chain;
    int seen;
    int differences;
    string bits;
    string line;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open reference unload %s", path);
    seen = 0;
    differences = 0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d %s", chain, bits) != 2) continue;
      if (chain < 0 || chain >= CHAINS) $fatal(1, "chain %0d in the reference", chain);
      if (bits.len() != chain_length[chain])
        $fatal(1, "reference chain %0d has %0d bits, the table %0d", chain, bits.len(), chain_length[chain]);
      seen++;
      for (int p = 0; p < bits.len(); p++) begin
        if (bits[p] == unload[chain][p]) continue;
        differences++;
        if (differences <= 20)
          $display("chain %0d position %0d: unloaded %s, reference %s", chain, p, unload[chain].substr(p, p),
                   bits.substr(p, p));
      end
    end
    $fclose(file);
    if (seen != CHAINS) $fatal(1, "reference %s holds %0d of %0d chains", path, seen, CHAINS);
    return differences;
  endfunction

  // SEQUENCE
  string chain_path;
  string unload_path;
  string reference_path;
  int rounds;
  int errors;
  int compared;
  int differences;
  bit flush_pass;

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
    if (!$value$plusargs("unload=%s", unload_path)) $fatal(1, "no +unload=FILE");
    read_chains(chain_path);
    foreach (chain_length[i]) $display("chain %0d: %0d registers", i, chain_length[i]);

    rounds = 2 * longest + 2;
    state = 64'h5EED_0F5C_A11C_4A15;
    for (int i = 0; i < CHAINS; i++) begin
      pattern[i] = new[rounds];
      for (int r = 0; r < rounds; r++) pattern[i][r] = next_bit();
    end

    // Two cycles with scan_en low clear the slot counter.
    repeat (2) scan_cycle();
    scan_en = 1'b1;

    // FLUSH
    // Each chain's input is held for a round and taken by group 3 at the
    // round's last edge. The last register of a chain is in group 0, so the
    // output is read after the group 1 edge, and a chain of n shows the bit
    // of round r in round r + n - 1.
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
    flush_pass = errors == 0 && compared >= CHAINS * longest;
    $display("FLUSH %0d scan cycles, %0d bits compared, %0d mismatches", 4 * rounds + 2, compared, errors);

    // LOAD
    // Alternate bits in every chain, so that every scan register toggles on
    // each of the last rounds.
    for (int r = 0; r < longest; r++) begin
      for (int i = 0; i < CHAINS; i++) adc_meas[i] = (r + i) % 2;
      scan_round();
    end
    adc_meas[7:0] = '0;

    // CAPTURE
    // One scan_clk edge with scan_en low. Each gate follows its functional
    // enable, and the slot counter stays cleared until scan_en rises again.
    scan_en = 1'b0;
    scan_cycle();
    scan_en = 1'b1;

    // UNLOAD
    // The last register of each chain is read before the group 0 edge of
    // each round, so the captured bit of position n - 1 comes first.
    foreach (unload[i]) begin
      unload[i] = "";
      repeat (chain_length[i]) unload[i] = {unload[i], "-"};
    end
    for (int r = 0; r < longest; r++) begin
      for (int i = 0; i < CHAINS; i++) begin
        int position;
        position = chain_length[i] - 1 - r;
        if (position < 0) continue;
        case (host_data[i])
          1'b0: unload[i][position] = "0";
          1'b1: unload[i][position] = "1";
          1'bz: unload[i][position] = "z";
          default: unload[i][position] = "x";
        endcase
      end
      scan_round();
    end

    foreach (unload[i]) begin
      int ones;
      int unknown;
      int changed;
      ones = 0;
      unknown = 0;
      changed = 0;
      for (int p = 0; p < chain_length[i]; p++) begin
        bit loaded;
        loaded = (longest - 1 - p + i) % 2;
        if (unload[i][p] == "1") ones++;
        if (unload[i][p] != "0" && unload[i][p] != "1") unknown++;
        else if ((unload[i][p] == "1") != loaded) changed++;
      end
      $display("UNLOAD chain %0d: %0d bits, %0d ones, %0d unknown, %0d changed by the capture, checksum %08h", i,
               chain_length[i], ones, unknown, changed, checksum(unload[i]));
    end
    write_unload(unload_path);

    // The timed runs compare their unload with the run without delays.
    differences = 0;
    if ($value$plusargs("reference=%s", reference_path)) begin
      differences = compare_unload(reference_path);
      $display("UNLOAD %0d bits differ from %s", differences, reference_path);
    end

    if (flush_pass && differences == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("scan flush or unload failed");
    end
    $finish;
  end

endmodule
