// Unit testbench of the tracker against the tracker rules.
module tb_tracker;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  logic             fit_done = 1'b0;
  logic [7:0]       res_valid = '0;
  logic [8*2-1:0]   res_class = '0;
  logic [8*6-1:0]   res_lag = '0;
  logic [8*7-1:0]   res_frac = '0;
  logic [8*11-1:0]  cand_bin = '0;
  logic [15:0]      ref_pos = '0;
  logic [15:0]      frame_meas_delay = '0;
  logic [15:0]      frame_ref_delay = '0;
  logic [15:0]      cfg_gate = 16'd640;
  logic [7:0]       cfg_alpha = 8'h80;
  logic [7:0]       cfg_beta = 8'h20;
  logic             track_clear = 1'b0;

  logic             track_done;
  logic [15:0]      trk_valid;
  logic [16*4-1:0]  trk_score;
  logic [16*32-1:0] trk_range;
  logic [16*16-1:0] trk_rate;
  logic [8*32-1:0]  cand_range;
  logic             busy;

  int errors = 0;
  int checks = 0;
  int longest = 0;

  // Model state
  bit     model_valid [16];
  longint model_range [16];
  longint model_rate  [16];
  int     model_score [16];
  bit     model_clear;
  longint model_z     [8];

  always #5 clk = ~clk;

  edm_tracker #(.GROUP(2)) u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .shift_slot       (4'b0000),
    .fit_done         (fit_done),
    .res_valid        (res_valid),
    .res_class        (res_class),
    .res_lag          (res_lag),
    .res_frac         (res_frac),
    .cand_bin         (cand_bin),
    .ref_pos          (ref_pos),
    .frame_meas_delay (frame_meas_delay),
    .frame_ref_delay  (frame_ref_delay),
    .cfg_gate         (cfg_gate),
    .cfg_alpha        (cfg_alpha),
    .cfg_beta         (cfg_beta),
    .track_clear      (track_clear),
    .track_done       (track_done),
    .trk_valid        (trk_valid),
    .trk_score        (trk_score),
    .trk_range        (trk_range),
    .trk_rate         (trk_rate),
    .cand_range       (cand_range),
    .busy             (busy)
  );

  // CHECKS
  task automatic expect_equal(input string what, input longint seen, input longint wanted);
    checks++;
    if (seen !== wanted) begin
      errors++;
      $error("%s: %0d, expected %0d", what, seen, wanted);
    end
  endtask

  // CANDIDATE SETUP
  task automatic clear_candidates();
    res_valid        = '0;
    res_class        = '0;
    res_lag          = '0;
    res_frac         = '0;
    cand_bin         = '0;
    ref_pos          = '0;
    frame_meas_delay = '0;
    frame_ref_delay  = '0;
  endtask

  // With zero delays, lag and reference, a range z is 64 p + f with f in -32 to 31.
  task automatic put_range(input int c, input int z, input int class_id = 0);
    int bin;
    bin = (z + 32) >>> 6;
    res_valid[c]          = 1'b1;
    res_class[2*c +: 2]   = 2'(class_id);
    res_lag[6*c +: 6]     = '0;
    cand_bin[11*c +: 11]  = 11'(bin);
    res_frac[7*c +: 7]    = 7'(z - 64 * bin);
  endtask

  task automatic random_candidates();
    res_valid        = 8'($urandom);
    frame_meas_delay = 16'($urandom_range(0, 3000));
    frame_ref_delay  = 16'($urandom_range(0, 3000));
    ref_pos          = 16'($urandom_range(0, 255) * 64 + $urandom_range(0, 64) - 32);
    for (int c = 0; c < 8; c++) begin
      res_class[2*c +: 2]  = 2'($urandom_range(0, 2));
      res_lag[6*c +: 6]    = 6'($urandom_range(0, 31) - 16);
      res_frac[7*c +: 7]   = 7'($urandom_range(0, 64) - 32);
      cand_bin[11*c +: 11] = 11'($urandom_range(0, 2047));
    end
  endtask

  // MODEL
  function automatic longint cut32(input longint value);
    return longint'(int'(value));
  endfunction

  function automatic void model_update();
    bit     measurement [8];
    bit     taken [8];
    longint prediction;
    longint distance;
    longint best_distance;
    longint residual;
    int     best;
    int     free_slot;

    for (int c = 0; c < 8; c++) begin
      model_z[c] = cut32(64 * (longint'(frame_meas_delay) + longint'(cand_bin[11*c +: 11])
                              + longint'($signed(res_lag[6*c +: 6])))
                         + longint'($signed(res_frac[7*c +: 7]))
                         - (64 * longint'(frame_ref_delay) + longint'($signed(ref_pos))));
      if (!res_valid[c]) begin
        model_z[c] = 0;
      end
      measurement[c] = res_valid[c] && (res_class[2*c +: 2] < 2);
      taken[c]       = 1'b0;
    end

    if (model_clear) begin
      for (int s = 0; s < 16; s++) begin
        model_valid[s] = 1'b0;
        model_range[s] = 0;
        model_rate[s]  = 0;
        model_score[s] = 0;
      end
      model_clear = 1'b0;
    end

    for (int s = 0; s < 16; s++) begin
      if (!model_valid[s]) continue;
      prediction    = model_range[s] + model_rate[s];
      best          = -1;
      best_distance = 0;
      for (int m = 0; m < 8; m++) begin
        if (!measurement[m] || taken[m]) continue;
        distance = model_z[m] - prediction;
        if (distance < 0) distance = -distance;
        if (best < 0 || distance < best_distance) begin
          best          = m;
          best_distance = distance;
        end
      end
      if (best >= 0 && best_distance <= longint'(cfg_gate)) begin
        taken[best]    = 1'b1;
        residual       = model_z[best] - prediction;
        model_range[s] = cut32(prediction + ((longint'(cfg_alpha) * residual) >>> 8));
        model_rate[s]  = model_rate[s] + ((longint'(cfg_beta) * residual) >>> 8);
        if (model_rate[s] > 32767) model_rate[s] = 32767;
        if (model_rate[s] < -32768) model_rate[s] = -32768;
        model_score[s] = (model_score[s] == 15) ? 15 : model_score[s] + 1;
      end else begin
        model_range[s] = cut32(prediction);
        model_score[s] = (model_score[s] > 2) ? model_score[s] - 2 : 0;
        if (model_score[s] == 0) begin
          model_valid[s] = 1'b0;
          model_range[s] = 0;
          model_rate[s]  = 0;
        end
      end
    end

    for (int m = 0; m < 8; m++) begin
      if (!measurement[m] || taken[m]) continue;
      free_slot = -1;
      for (int s = 15; s >= 0; s--) begin
        if (!model_valid[s]) free_slot = s;
      end
      if (free_slot >= 0) begin
        model_valid[free_slot] = 1'b1;
        model_range[free_slot] = model_z[m];
        model_rate[free_slot]  = 0;
        model_score[free_slot] = 2;
      end
    end
  endfunction

  task automatic compare_model(input string name);
    for (int c = 0; c < 8; c++) begin
      expect_equal($sformatf("%s cand_range[%0d]", name, c),
                   longint'($signed(cand_range[32*c +: 32])), model_z[c]);
    end
    for (int s = 0; s < 16; s++) begin
      expect_equal($sformatf("%s valid[%0d]", name, s), longint'(trk_valid[s]), longint'(model_valid[s]));
      expect_equal($sformatf("%s range[%0d]", name, s),
                   longint'($signed(trk_range[32*s +: 32])), model_range[s]);
      expect_equal($sformatf("%s rate[%0d]", name, s),
                   longint'($signed(trk_rate[16*s +: 16])), model_rate[s]);
      expect_equal($sformatf("%s score[%0d]", name, s), longint'(trk_score[4*s +: 4]),
                   longint'(model_score[s]));
    end
  endtask

  // One update: fit_done, an optional clear in the middle, then track_done.
  task automatic run_update(input string name, input bit clear_during = 1'b0);
    int cycles;
    @(posedge clk);
    #1;
    fit_done = 1'b1;
    @(posedge clk);
    #1;
    fit_done = 1'b0;
    model_update();
    cycles = 1;
    while (!track_done) begin
      if (clear_during && cycles == 40) begin
        track_clear = 1'b1;
        model_clear = 1'b1;
      end else begin
        track_clear = 1'b0;
      end
      @(posedge clk);
      #1;
      cycles++;
      if (cycles > 2000) begin
        $fatal(1, "%s: no track_done", name);
      end
    end
    track_clear = 1'b0;
    if (cycles > longest) longest = cycles;
    compare_model(name);
  endtask

  task automatic pulse_clear();
    @(posedge clk);
    #1;
    track_clear = 1'b1;
    model_clear = 1'b1;
    @(posedge clk);
    #1;
    track_clear = 1'b0;
  endtask

  function automatic longint slot_range(input int s);
    return longint'($signed(trk_range[32*s +: 32]));
  endfunction

  function automatic longint slot_rate(input int s);
    return longint'($signed(trk_rate[16*s +: 16]));
  endfunction

  // SEQUENCE
  initial begin
    for (int s = 0; s < 16; s++) begin
      model_valid[s] = 1'b0;
      model_range[s] = 0;
      model_rate[s]  = 0;
      model_score[s] = 0;
    end
    model_clear = 1'b0;

    #2;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    checks++;
    if ($isunknown({track_done, busy, trk_valid, trk_score, trk_range, trk_rate, cand_range})) begin
      errors++;
      $error("unknown output after reset");
    end

    // Ranges with delays, lags, fractions and the reference
    clear_candidates();
    frame_meas_delay = 16'd100;
    frame_ref_delay  = 16'd7;
    ref_pos          = 16'd3210;
    put_range(0, 0);
    cand_bin[0 +: 11] = 11'd500;
    res_lag[0 +: 6]   = 6'(-5);
    res_frac[0 +: 7]  = 7'(-17);
    res_valid[1]      = 1'b0;
    put_range(2, 0, 2);
    cand_bin[22 +: 11] = 11'd3;
    res_lag[12 +: 6]   = 6'(-16);
    res_frac[14 +: 7]  = 7'(32);
    run_update("ranges");
    expect_equal("range of candidate 0", longint'($signed(cand_range[0 +: 32])),
                 64 * (100 + 500 - 5) - 17 - (64 * 7 + 3210));
    expect_equal("range of invalid candidate", longint'($signed(cand_range[32 +: 32])), 0);
    expect_equal("range of candidate 2", longint'($signed(cand_range[64 +: 32])),
                 64 * (100 + 3 - 16) + 32 - (64 * 7 + 3210));
    expect_equal("background is no measurement", longint'(trk_valid[1]), 0);

    // Births in slot order; tie of two measurements goes to the lower m
    pulse_clear();
    cfg_gate  = 16'd640;
    cfg_alpha = 8'd128;
    cfg_beta  = 8'd32;
    clear_candidates();
    put_range(0, 10000);
    put_range(1, 50000, 1);
    run_update("birth");
    expect_equal("birth slot 0", slot_range(0), 10000);
    expect_equal("birth slot 1", slot_range(1), 50000);
    clear_candidates();
    put_range(3, 10100);
    put_range(5, 9900);
    run_update("tie");
    expect_equal("tie takes lower m", slot_range(0), 10000 + ((128 * 100) >>> 8));
    expect_equal("tie rate", slot_rate(0), (32 * 100) >>> 8);
    expect_equal("missed slot is freed and reused", slot_range(1), 9900);
    expect_equal("reused slot score", longint'(trk_score[4 +: 4]), 2);

    // Gate edge: exactly G is taken, G + 1 is not
    pulse_clear();
    cfg_gate  = 16'd300;
    cfg_alpha = 8'd255;
    cfg_beta  = 8'd0;
    clear_candidates();
    put_range(0, 20000);
    put_range(1, 40000);
    run_update("gate setup");
    clear_candidates();
    put_range(0, 20300);
    put_range(1, 39699);
    run_update("gate edge");
    expect_equal("gate edge taken", slot_range(0), 20000 + ((255 * 300) >>> 8));
    expect_equal("gate edge score", longint'(trk_score[0 +: 4]), 3);
    expect_equal("gate plus one is born", slot_range(1), 39699);
    expect_equal("gate plus one score", longint'(trk_score[4 +: 4]), 2);

    // Negative residuals round towards minus infinity
    pulse_clear();
    cfg_gate  = 16'd1000;
    cfg_alpha = 8'd1;
    cfg_beta  = 8'd1;
    clear_candidates();
    put_range(0, 30000);
    put_range(1, 60000);
    put_range(2, 90000);
    run_update("shift setup");
    clear_candidates();
    put_range(0, 29999);
    put_range(1, 60000 - 257);
    put_range(2, 90255);
    run_update("shift");
    expect_equal("residual -1", slot_range(0), 29999);
    expect_equal("residual -1 rate", slot_rate(0), -1);
    expect_equal("residual -257", slot_range(1), 60000 - 2);
    expect_equal("residual -257 rate", slot_rate(1), -2);
    expect_equal("residual 255", slot_range(2), 90000);
    expect_equal("residual 255 rate", slot_rate(2), 0);

    // Rate saturation both ways
    pulse_clear();
    cfg_gate  = 16'hffff;
    cfg_alpha = 8'd0;
    cfg_beta  = 8'd255;
    clear_candidates();
    put_range(0, 0);
    put_range(1, 120000);
    run_update("saturation setup");
    clear_candidates();
    put_range(0, 60000);
    put_range(1, 60001);
    run_update("saturation");
    expect_equal("rate up", slot_rate(0), 32767);
    expect_equal("rate down", slot_rate(1), -32768);
    clear_candidates();
    run_update("saturated coast");
    expect_equal("coast range", slot_range(0), 32767);
    expect_equal("coast range down", slot_range(1), 120000 - 32768);

    // Retirement from score 2 after one miss
    pulse_clear();
    cfg_gate  = 16'd640;
    cfg_alpha = 8'h80;
    cfg_beta  = 8'h20;
    clear_candidates();
    put_range(0, 5000);
    run_update("retire setup");
    clear_candidates();
    run_update("retire");
    expect_equal("retired slot valid", longint'(trk_valid[0]), 0);
    expect_equal("retired slot range", slot_range(0), 0);

    // Sixteen slots kept alive, then a measurement with no free slot
    pulse_clear();
    clear_candidates();
    for (int c = 0; c < 8; c++) put_range(c, 1000 + 4000 * c);
    run_update("fill 0 to 7");
    repeat (5) begin
      run_update("hold 0 to 7");
    end
    clear_candidates();
    for (int c = 0; c < 8; c++) put_range(c, 70000 + 4000 * c);
    run_update("fill 8 to 15");
    run_update("hold 8 to 15");
    expect_equal("all slots valid", longint'(trk_valid), longint'(16'hffff));
    clear_candidates();
    for (int c = 0; c < 8; c++) put_range(c, 40000 + 3000 * c);
    run_update("no free slot");
    expect_equal("slots still valid", longint'(trk_valid), longint'(16'hffff));
    expect_equal("score after misses", longint'(trk_score[0 +: 4]), 1);
    run_update("all missed again");
    expect_equal("score 1 retires", longint'(trk_valid[15:8]), 0);

    // A clear written during an update applies to the next one
    clear_candidates();
    put_range(0, 7000);
    run_update("clear during", 1'b1);
    checks++;
    if (trk_valid == 16'd0) begin
      errors++;
      $error("clear during an update took effect at once");
    end
    clear_candidates();
    run_update("clear applied");
    expect_equal("cleared", longint'(trk_valid), 0);

    // Random frames against the model
    cfg_gate  = 16'd2000;
    cfg_alpha = 8'h60;
    cfg_beta  = 8'h18;
    for (int frame = 0; frame < 60; frame++) begin
      random_candidates();
      if (frame % 3 != 0) begin
        for (int c = 0; c < 8; c++) begin
          if ($urandom_range(0, 1) != 0) begin
            cand_bin[11*c +: 11] = 11'(300 + 40 * c + $urandom_range(0, 2));
            res_lag[6*c +: 6]    = '0;
          end
        end
        frame_meas_delay = 16'd1000;
        frame_ref_delay  = 16'd900;
      end
      if (frame == 25) begin
        pulse_clear();
      end
      cfg_gate = (frame % 7 == 0) ? 16'hffff : 16'd2000;
      run_update($sformatf("random %0d", frame));
    end

    $display("FIGURE tracker_cycles %0d", longest);
    checks++;
    if (longest > 400) begin
      errors++;
      $error("tracker update took %0d cycles", longest);
    end

    if (errors == 0) begin
      $display("TRACKER PASS %0d checks", checks);
    end else begin
      $display("TRACKER FAIL %0d of %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
