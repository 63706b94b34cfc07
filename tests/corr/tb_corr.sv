module tb_corr;

  parameter int LANES = 8;

  localparam int PASSES     = (32 + LANES - 1) / LANES;
  localparam int FIT_CYCLES = 24 * PASSES * 65;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DUT PORTS
  logic            frame_end = 1'b0;
  logic [7:0]      cand_valid;
  logic [8*11-1:0] cand_bin;
  logic [8*32-1:0] cand_peak;
  logic            pr_meas_en;
  logic [9:0]      pr_meas_addr;
  logic [31:0]     pr_meas_even;
  logic [31:0]     pr_meas_odd;
  logic            fit_done;
  logic [7:0]      res_valid;
  logic [8*2-1:0]  res_class;
  logic [8*5-1:0]  res_exp;
  logic [8*6-1:0]  res_lag;
  logic [8*7-1:0]  res_frac;
  logic [8*32-1:0] res_score;
  logic [15:0]     fit_cycles;
  logic            busy;
  logic            tmpl_req = 1'b0;
  logic            tmpl_we = 1'b0;
  logic [7:0]      tmpl_addr = '0;
  logic [15:0]     tmpl_wdata = '0;
  logic            tmpl_ack;
  logic [15:0]     tmpl_rdata;
  logic            cmem_req = 1'b0;
  logic [9:0]      cmem_addr = '0;
  logic            cmem_ack;
  logic [31:0]     cmem_rdata;
  logic            bist_fail_template;
  logic            bist_fail_corr;

  edm_corr #(.GROUP(0), .GROUP_LANE(1), .LANES(LANES)) u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .shift_slot         (4'b0000),
    .frame_end          (frame_end),
    .cand_valid         (cand_valid),
    .cand_bin           (cand_bin),
    .cand_peak          (cand_peak),
    .pr_meas_en         (pr_meas_en),
    .pr_meas_addr       (pr_meas_addr),
    .pr_meas_even       (pr_meas_even),
    .pr_meas_odd        (pr_meas_odd),
    .fit_done           (fit_done),
    .res_valid          (res_valid),
    .res_class          (res_class),
    .res_exp            (res_exp),
    .res_lag            (res_lag),
    .res_frac           (res_frac),
    .res_score          (res_score),
    .fit_cycles         (fit_cycles),
    .busy               (busy),
    .tmpl_req           (tmpl_req),
    .tmpl_we            (tmpl_we),
    .tmpl_addr          (tmpl_addr),
    .tmpl_wdata         (tmpl_wdata),
    .tmpl_ack           (tmpl_ack),
    .tmpl_rdata         (tmpl_rdata),
    .cmem_req           (cmem_req),
    .cmem_addr          (cmem_addr),
    .cmem_ack           (cmem_ack),
    .cmem_rdata         (cmem_rdata),
    .bist_en            (1'b0),
    .bist_we            (1'b0),
    .bist_re            (1'b0),
    .bist_addr          (10'd0),
    .bist_bg            (1'b0),
    .bist_fail_template (bist_fail_template),
    .bist_fail_corr     (bist_fail_corr)
  );

  // STIMULUS STATE
  logic signed [31:0] bin_value [2048];
  logic signed [15:0] taps [192];
  int                 cand_p [8];
  logic signed [31:0] cand_v [8];
  logic               cand_ok [8];
  logic               directed = 1'b0;     // frame has expected classes
  int                 directed_class [8];
  int                 directed_lag [8];

  int errors = 0;
  int checks = 0;
  int cycle = 0;
  int frame_cycle = 0;          // cycle F + 1, in which frame_end is high
  int first_read = -1;
  int last_read = -1;

  always @(posedge clk) cycle <= cycle + 1;

  // MEASUREMENT READ PORT
  logic       read_stage_en [1:3];
  logic [9:0] read_stage_addr [1:3];

  initial begin
    for (int s = 1; s <= 3; s++) begin
      read_stage_en[s]   = 1'b0;
      read_stage_addr[s] = '0;
    end
    pr_meas_even = '0;
    pr_meas_odd  = '0;
  end

  always @(posedge clk) begin
    read_stage_en[1]   <= pr_meas_en;
    read_stage_addr[1] <= pr_meas_addr;
    for (int s = 2; s <= 3; s++) begin
      read_stage_en[s]   <= read_stage_en[s-1];
      read_stage_addr[s] <= read_stage_addr[s-1];
    end
    if (read_stage_en[3]) begin
      pr_meas_even <= bin_value[2 * read_stage_addr[3]];
      pr_meas_odd  <= bin_value[2 * read_stage_addr[3] + 1];
    end
  end

  // The read port is shared with the peak search by OR, so an idle request must be all zero.
  always @(negedge clk) begin
    if (rst_n && (pr_meas_en !== 1'b1) && ((pr_meas_en !== 1'b0) || (pr_meas_addr !== 10'd0))) begin
      $error("read port not idle at zero: en %b addr %h", pr_meas_en, pr_meas_addr);
      errors++;
    end
    if (pr_meas_en === 1'b1) begin
      if (first_read < 0) first_read = cycle;
      last_read = cycle;
    end
  end

  // REFERENCE RULES
  function automatic int exponent_of(input logic signed [31:0] peak);
    int exponent;
    exponent = 0;
    if (peak > 0) begin
      for (int b = 0; b < 31; b++) begin
        if (peak[b]) exponent = (b > 8) ? b - 8 : 0;
      end
    end
    return exponent;
  endfunction

  function automatic longint lane_sample(input int k, input int exponent);
    longint x;
    longint s;
    if (k < 0 || k > 2047) return 0;
    x = longint'(bin_value[k]);
    if (exponent == 0) s = x;
    else s = (x + (longint'(1) << (exponent - 1))) >>> exponent;
    if (s > 511) s = 511;
    if (s < -512) s = -512;
    return s;
  endfunction

  function automatic longint correlation(input int c, input int t, input int lag);
    longint sum;
    int exponent;
    if (!cand_ok[c]) return 0;
    exponent = exponent_of(cand_v[c]);
    sum = 0;
    for (int j = 0; j < 64; j++) begin
      sum += longint'(taps[64 * t + j]) * lane_sample(cand_p[c] + lag + j - 31, exponent);
    end
    return sum;
  endfunction

  longint expect_value [8][3][32];

  function automatic int best_lag(input int c, input int t);
    int best;
    int best_distance;
    longint best_value;
    best = 99;
    best_distance = 99;
    best_value = 0;
    for (int l = -16; l <= 15; l++) begin
      logic rise;
      logic fall;
      int distance;
      rise = (l == -16) || (expect_value[c][t][l+16] > expect_value[c][t][l+15]);
      fall = (l == 15) || (expect_value[c][t][l+16] >= expect_value[c][t][l+17]);
      distance = (l < 0) ? -l : l;
      if (rise && fall) begin
        if (distance < best_distance
            || (distance == best_distance && expect_value[c][t][l+16] > best_value)
            || (distance == best_distance && expect_value[c][t][l+16] == best_value && l < best)) begin
          best = l;
          best_distance = distance;
          best_value = expect_value[c][t][l+16];
        end
      end
    end
    return best;
  endfunction

  // Class among eligible templates
  function automatic int class_of(input int c, input int b [3]);
    logic any_eligible;
    int   pick;
    any_eligible = 1'b0;
    for (int t = 0; t < 3; t++) begin
      if (b[t] >= -2 && b[t] <= 2) any_eligible = 1'b1;
    end
    pick = -1;
    for (int t = 0; t < 3; t++) begin
      if (!any_eligible || (b[t] >= -2 && b[t] <= 2)) begin
        if (pick < 0 || expect_value[c][t][b[t]+16] > expect_value[c][pick][b[pick]+16]) pick = t;
      end
    end
    return pick;
  endfunction

  function automatic int fraction(input longint y_minus, input longint y_zero, input longint y_plus);
    longint d;
    longint f;
    d = y_minus - 2 * y_zero + y_plus;
    if (d == 0) return 0;
    f = (32 * (y_minus - y_plus)) / d;
    if (f > 32) f = 32;
    if (f < -32) f = -32;
    return int'(f);
  endfunction

  // RING ACCESS
  task automatic template_access(input logic write, input int addr, input int wdata,
                                 output int rdata, output int wait_cycles);
    @(negedge clk);
    tmpl_req   = 1'b1;
    tmpl_we    = write;
    tmpl_addr  = addr[7:0];
    tmpl_wdata = wdata[15:0];
    wait_cycles = 0;
    do begin
      @(negedge clk);
      wait_cycles++;
    end while (tmpl_ack !== 1'b1);
    rdata    = int'(tmpl_rdata);
    tmpl_req = 1'b0;
    tmpl_we  = 1'b0;
  endtask

  task automatic corr_read(input int addr, output logic [31:0] rdata, output int wait_cycles);
    @(negedge clk);
    cmem_req  = 1'b1;
    cmem_addr = addr[9:0];
    wait_cycles = 0;
    do begin
      @(negedge clk);
      wait_cycles++;
    end while (cmem_ack !== 1'b1);
    rdata    = cmem_rdata;
    cmem_req = 1'b0;
  endtask

  task automatic load_templates();
    int rdata;
    int wait_cycles;
    for (int a = 0; a < 192; a++) begin
      template_access(1'b1, a, int'(taps[a]), rdata, wait_cycles);
    end
  endtask

  // FRAME
  task automatic run_frame(input string name, input logic ring_during_fit);
    int rdata;
    int wait_cycles;
    int worst_wait;
    logic [31:0] value;
    int errors_before;

    errors_before = errors;
    for (int c = 0; c < 8; c++) begin
      for (int t = 0; t < 3; t++) begin
        for (int l = -16; l <= 15; l++) begin
          expect_value[c][t][l+16] = correlation(c, t, l);
        end
      end
    end

    // The candidates are unknown until one cycle errors_before F + 1088.
    @(negedge clk);
    cand_valid = 'x;
    cand_bin   = 'x;
    cand_peak  = 'x;
    first_read = -1;
    frame_end  = 1'b1;
    frame_cycle = cycle;
    @(negedge clk);
    frame_end = 1'b0;
    while (cycle < frame_cycle + 1086) @(negedge clk);
    for (int c = 0; c < 8; c++) begin
      cand_valid[c]         = cand_ok[c];
      cand_bin[c*11 +: 11]  = 11'(cand_p[c]);
      cand_peak[c*32 +: 32] = cand_v[c];
    end

    // Ring accesses while the fits run
    worst_wait = 0;
    if (ring_during_fit) begin
      while (cycle < frame_cycle + 1087 + 500) @(negedge clk);
      template_access(1'b1, 200, 32'h5a3c, rdata, wait_cycles);
      if (wait_cycles > 69) begin
        $error("%s: template write waited %0d cycles", name, wait_cycles);
        errors++;
      end
      worst_wait = wait_cycles;
      for (int i = 0; i < 5; i++) begin
        repeat (i * 7) @(negedge clk);
        template_access(1'b0, 200, 0, rdata, wait_cycles);
        checks++;
        if (rdata[15:0] !== 16'h5a3c || wait_cycles > 69) begin
          $error("%s: template read %h after %0d cycles", name, rdata[15:0], wait_cycles);
          errors++;
        end
        if (wait_cycles > worst_wait) worst_wait = wait_cycles;
        corr_read(0, value, wait_cycles);
        checks++;
        if (value !== 32'(expect_value[0][0][0]) || wait_cycles > 69) begin
          $error("%s: correlation read %h after %0d cycles during the fit", name, value, wait_cycles);
          errors++;
        end
      end
    end

    while (fit_done !== 1'b1) begin
      @(negedge clk);
      if (cycle > frame_cycle + 1087 + FIT_CYCLES + 500) begin
        $error("%s: no fit_done by F + 1088 + Nfit + 500", name);
        errors++;
        return;
      end
    end
    $display("%s: fit_done at F + %0d, reads F + %0d to F + %0d, ring wait up to %0d",
             name, cycle - frame_cycle + 1, first_read - frame_cycle + 1, last_read - frame_cycle + 1,
             worst_wait);
    $display("FIGURE fit_cycles %0d", fit_cycles);

    // Schedule
    checks++;
    if (fit_cycles !== 16'(FIT_CYCLES)) begin
      $error("%s: fit_cycles %0d, expected %0d", name, fit_cycles, FIT_CYCLES);
      errors++;
    end
    if (first_read - frame_cycle + 1 < 1072 || last_read - frame_cycle + 1 >= 1112 + FIT_CYCLES) begin
      $error("%s: reads outside F + 1072 to F + 1112 + Nfit", name);
      errors++;
    end
    @(negedge clk);
    if (fit_done !== 1'b0 || busy !== 1'b0) begin
      $error("%s: fit_done not a pulse or still busy", name);
      errors++;
    end

    // Results
    for (int c = 0; c < 8; c++) begin
      int b [3];
      int class_t;
      int lag;
      int frac;
      longint score;
      for (int t = 0; t < 3; t++) b[t] = best_lag(c, t);
      class_t = class_of(c, b);
      lag   = b[class_t];
      score = expect_value[c][class_t][lag+16];
      if (lag == -16 || lag == 15) frac = 0;
      else frac = fraction(expect_value[c][class_t][lag+15], score, expect_value[c][class_t][lag+17]);
      if (!cand_ok[c]) begin
        class_t = 0;
        lag     = 0;
        frac    = 0;
        score   = 0;
      end
      if ($test$plusargs("verbose")) begin
        $display("%s: candidate %0d bin %0d class %0d lags %0d %0d %0d frac %0d score %0d", name, c,
                 cand_p[c], class_t, b[0], b[1], b[2], frac, score);
      end
      if (directed && cand_ok[c]) begin
        checks++;
        if (class_t != directed_class[c] || lag != directed_lag[c]) begin
          $error("%s: candidate %0d reference gives class %0d lag %0d, the case expects class %0d lag %0d",
                 name, c, class_t, lag, directed_class[c], directed_lag[c]);
          errors++;
        end
      end
      checks++;
      if (res_valid[c] !== cand_ok[c]
          || res_class[c*2 +: 2] !== 2'(class_t)
          || int'($signed(res_lag[c*6 +: 6])) !== lag
          || int'($signed(res_frac[c*7 +: 7])) !== frac
          || res_score[c*32 +: 32] !== 32'(score)
          || res_exp[c*5 +: 5] !== 5'(cand_ok[c] ? exponent_of(cand_v[c]) : 0)) begin
        $error("%s: candidate %0d got valid %b class %0d lag %0d frac %0d score %0d exp %0d, expected %b %0d %0d %0d %0d %0d",
               name, c, res_valid[c], res_class[c*2 +: 2], $signed(res_lag[c*6 +: 6]),
               $signed(res_frac[c*7 +: 7]), $signed(res_score[c*32 +: 32]), res_exp[c*5 +: 5],
               cand_ok[c], class_t, lag, frac, score, cand_ok[c] ? exponent_of(cand_v[c]) : 0);
        errors++;
      end
    end

    // Correlation memory
    for (int c = 0; c < 8; c++) begin
      for (int t = 0; t < 3; t++) begin
        for (int l = -16; l <= 15; l++) begin
          corr_read(32 * (3 * c + t) + l + 16, value, wait_cycles);
          checks++;
          if (value !== 32'(expect_value[c][t][l+16])) begin
            $error("%s: C(%0d, %0d, %0d) = %0d, expected %0d", name, c, t, l, $signed(value),
                   expect_value[c][t][l+16]);
            errors++;
          end
        end
      end
    end
    $display("%s: %0s", name, (errors == errors_before) ? "ok" : "FAILED");
  endtask

  // SCENARIOS
  task automatic clear_bins();
    for (int k = 0; k < 2048; k++) bin_value[k] = 0;
  endtask

  task automatic random_frame();
    for (int a = 0; a < 192; a++) taps[a] = 16'($urandom);
    for (int k = 0; k < 2048; k++) bin_value[k] = $signed($urandom) >>> $urandom_range(31, 6);
    cand_p = '{20, 2030, 700, 1, 2046, 1024, 300, 1500};
    cand_v = '{1000, 100000, 255, 511, 512, 32'h7fffffff, -4000, 0};
    cand_ok = '{1, 1, 1, 1, 1, 1, 0, 1};
    for (int c = 0; c < 8; c++) begin
      if (c != 5) bin_value[cand_p[c]] = cand_v[c];
    end
    // Far ends of the buffer, to show that no window wraps around
    for (int k = 0; k < 8; k++) begin
      bin_value[k]        = 32'sd300000;
      bin_value[2047 - k] = -32'sd300000;
    end
  endtask

  task automatic shaped_frame();
    clear_bins();
    for (int a = 0; a < 192; a++) taps[a] = 0;
    taps[31]       = 1;          // prism: the lane sample itself
    taps[64 + 31]  = 1;          // foil: the same, so the class tie goes to prism
    for (int j = 24; j < 40; j++) taps[128 + j] = -16'sd3;

    // Weak echo six bin_value after a strong one
    for (int k = -3; k <= 3; k++) begin
      bin_value[500 + k] = 400 - 100 * (k < 0 ? -k : k);
      bin_value[506 + k] = 60 - 15 * (k < 0 ? -k : k);
    end
    // Equal maxima at lags -3 and +3
    for (int k = -8; k <= 8; k++) bin_value[900 + k] = 20;
    bin_value[897] = 100;
    bin_value[898] = 80;
    bin_value[899] = 60;
    bin_value[900] = 50;
    bin_value[901] = 60;
    bin_value[902] = 80;
    bin_value[903] = 100;
    // The same with the later maximum one larger
    for (int k = -8; k <= 8; k++) bin_value[1100 + k] = 20;
    bin_value[1097] = 100;
    bin_value[1098] = 80;
    bin_value[1099] = 60;
    bin_value[1100] = 50;
    bin_value[1101] = 60;
    bin_value[1102] = 80;
    bin_value[1103] = 101;
    // Rising and falling ramps, best lag at the edges
    for (int k = -20; k <= 20; k++) bin_value[1300 + k] = 10 * (k + 21);
    for (int k = -20; k <= 20; k++) bin_value[1500 + k] = 10 * (21 - k);
    // Flat window
    for (int k = -50; k <= 50; k++) bin_value[1700 + k] = 77;
    // Pulses at the buffer ends
    for (int k = 0; k < 40; k++) bin_value[k] = 1000 - 20 * k;
    for (int k = 2008; k < 2048; k++) bin_value[k] = 20 * (k - 2008);

    cand_p  = '{506, 900, 1100, 1300, 1500, 1700, 20, 2030};
    cand_v  = '{60, 50, 50, 210, 210, 77, 600, 440};
    cand_ok = '{1, 1, 1, 1, 1, 1, 1, 1};
  endtask

  // Delta templates put each template's maximum at a fixed offset from an
  // echo: prism at the echo, foil one bin later and background six bins
  // later, with scores of 2, 3 and 5 times the echo. Each candidate places
  // its echo so that the eligible set differs.
  task automatic class_frame();
    clear_bins();
    for (int a = 0; a < 192; a++) taps[a] = 0;
    taps[31]       = 2;
    taps[64 + 30]  = 3;
    taps[128 + 25] = 5;
    cand_p  = '{300, 500, 700, 900, 1100, 1300, 1500, 1700};
    cand_v  = '{400, 300, 400, 400, 400, 400, 400, 0};
    cand_ok = '{1, 1, 1, 1, 1, 1, 1, 0};

    // Echo on the candidate: background at +6 outscores foil at +1
    for (int k = -3; k <= 3; k++) bin_value[300 + k] = 400 - 100 * (k < 0 ? -k : k);
    directed_class[0] = 1;
    directed_lag[0]   = 1;

    // Prism at +1 and foil at -1 tie at 600, background at +4 is out of reach
    bin_value[501] = 300;
    bin_value[498] = 200;
    directed_class[1] = 0;
    directed_lag[1]   = 1;

    // Echo three bins early: only the foil, at -2, is eligible
    bin_value[697] = 400;
    directed_class[2] = 1;
    directed_lag[2]   = -2;

    // Echo two bins late: only the prism, at +2, is eligible
    bin_value[902] = 400;
    directed_class[3] = 0;
    directed_lag[3]   = 2;

    // Echo three bins late: none is eligible and the background wins at +9
    bin_value[1103] = 400;
    directed_class[4] = 2;
    directed_lag[4]   = 9;

    // None eligible: foil at +4 outscores prism at +3 and background at -3
    bin_value[1303] = 400;
    bin_value[1291] = 100;
    directed_class[5] = 1;
    directed_lag[5]   = 4;

    // Echo twelve bins early: none is eligible and the background wins at -6
    bin_value[1488] = 400;
    directed_class[6] = 2;
    directed_lag[6]   = -6;

    directed = 1'b1;
  endtask

  task automatic scale_frame();
    for (int a = 0; a < 192; a++) taps[a] = ($urandom_range(1, 0) != 0) ? 16'sh7fff : -16'sh8000;
    for (int k = 0; k < 2048; k++) bin_value[k] = $urandom;
    for (int k = 0; k < 2048; k += 5) bin_value[k] = -32'sd513 - k;
    cand_p  = '{100, 400, 700, 1000, 1300, 1600, 1900, 50};
    cand_v  = '{32'h7fffffff, 32'h40000000, 1 << 20, 1 << 12, 1 << 9, 511, -1, 32'h80000000};
    cand_ok = '{1, 1, 1, 1, 1, 1, 1, 0};
  endtask

  initial begin
    cand_valid = '0;
    cand_bin   = '0;
    cand_peak  = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if ($isunknown({pr_meas_en, pr_meas_addr, fit_done, busy, tmpl_ack, cmem_ack, fit_cycles, res_valid})) begin
      $error("unknown output after reset");
      errors++;
    end

    random_frame();
    load_templates();
    run_frame("random", 1'b1);

    shaped_frame();
    load_templates();
    run_frame("shaped", 1'b0);

    class_frame();
    load_templates();
    run_frame("class", 1'b0);
    directed = 1'b0;

    scale_frame();
    load_templates();
    run_frame("scale", 1'b1);

    if (errors == 0) begin
      $display("corr LANES %0d: %0d passed, 0 failed", LANES, checks);
    end else begin
      $error("corr LANES %0d: %0d passed, %0d failed", LANES, checks - errors, errors);
    end
    $finish;
  end

endmodule
