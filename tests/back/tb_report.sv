// Unit testbench of the report stream, its release cycle and the history memory.
module tb_report;

  localparam int RELEASE = 10240;
  localparam int WORDS   = 118;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  logic             frame_end = 1'b0;
  logic             overrun = 1'b0;
  logic [15:0]      fit_cycles = '0;
  logic [7:0]       res_valid = '0;
  logic [8*2-1:0]   res_class = '0;
  logic [8*5-1:0]   res_exp = '0;
  logic [8*6-1:0]   res_lag = '0;
  logic [8*32-1:0]  res_score = '0;
  logic [8*11-1:0]  cand_bin = '0;
  logic [15:0]      ref_pos = '0;
  logic             track_done = 1'b0;
  logic [15:0]      trk_valid = '0;
  logic [16*4-1:0]  trk_score = '0;
  logic [16*32-1:0] trk_range = '0;
  logic [16*16-1:0] trk_rate = '0;
  logic [8*32-1:0]  cand_range = '0;
  logic             bist_mode_active = 1'b0;
  logic             bist_busy = 1'b0;
  logic             bist_done = 1'b0;
  logic [8:0]       bist_fail = '0;
  logic             hist_req = 1'b0;
  logic [8:0]       hist_addr = '0;

  logic             host_valid;
  logic [15:0]      host_data;
  logic [15:0]      frames;
  logic             busy;
  logic             hist_ack;
  logic [31:0]      hist_rdata;
  logic             bist_fail_history;

  int errors = 0;
  int checks = 0;
  int cycle = 0;                // cycle n starts with rising edge n

  // Expected reports, oldest first
  int          expect_start [$];
  logic [15:0] expect_words [$][WORDS];
  int          overrun_cycles [$];
  int          last_cut = -1;
  int          model_frames = 0;

  // Entries written by the frame now being set up
  logic [63:0] entry [8];

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  edm_report #(.GROUP(3)) u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .shift_slot        (4'b0000),
    .frame_end         (frame_end),
    .overrun           (overrun),
    .fit_cycles        (fit_cycles),
    .res_valid         (res_valid),
    .res_class         (res_class),
    .res_exp           (res_exp),
    .res_lag           (res_lag),
    .res_score         (res_score),
    .cand_bin          (cand_bin),
    .ref_pos           (ref_pos),
    .track_done        (track_done),
    .trk_valid         (trk_valid),
    .trk_score         (trk_score),
    .trk_range         (trk_range),
    .trk_rate          (trk_rate),
    .cand_range        (cand_range),
    .bist_mode_active  (bist_mode_active),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .host_valid        (host_valid),
    .host_data         (host_data),
    .frames            (frames),
    .busy              (busy),
    .hist_req          (hist_req),
    .hist_addr         (hist_addr),
    .hist_ack          (hist_ack),
    .hist_rdata        (hist_rdata),
    .bist_en           (1'b0),
    .bist_we           (1'b0),
    .bist_re           (1'b0),
    .bist_addr         (10'd0),
    .bist_bg           (1'b0),
    .bist_fail_history (bist_fail_history)
  );

  // CHECKS
  task automatic expect_equal(input string what, input longint seen, input longint wanted);
    checks++;
    if (seen !== wanted) begin
      errors++;
      $error("%s: %0h, expected %0h", what, seen, wanted);
    end
  endtask

  // Cycle k of the run: after edge k, inputs change at +1 ns.
  task automatic wait_cycle(input int k);
    if (cycle > k) $fatal(1, "cycle %0d is past", k);
    while (cycle < k) begin
      @(posedge clk);
      #1;
    end
  endtask

  // STIMULUS
  task automatic pulse_frame_end(input int frame_last);
    wait_cycle(frame_last + 1);
    frame_end = 1'b1;
    wait_cycle(frame_last + 2);
    frame_end = 1'b0;
  endtask

  task automatic pulse_overrun(input int k, input int length = 1);
    wait_cycle(k);
    overrun = 1'b1;
    for (int i = 0; i < length; i++) overrun_cycles.push_back(k + i);
    wait_cycle(k + length);
    overrun = 1'b0;
  endtask

  task automatic random_results();
    fit_cycles = 16'($urandom);
    res_valid  = 8'($urandom) | 8'h01;
    res_class  = 16'($urandom);
    res_exp    = {$urandom, 8'($urandom)};
    res_lag    = {$urandom, 16'($urandom)};
    cand_bin   = {$urandom, $urandom, 24'($urandom)};
    ref_pos    = 16'($urandom);
    trk_valid  = 16'($urandom);
    for (int c = 0; c < 8; c++) begin
      res_score[32*c +: 32]  = $urandom;
      cand_range[32*c +: 32] = res_valid[c] ? $urandom : 32'd0;
    end
    for (int s = 0; s < 16; s++) begin
      trk_score[4*s +: 4]   = trk_valid[s] ? 4'($urandom_range(1, 15)) : 4'd0;
      trk_range[32*s +: 32] = trk_valid[s] ? $urandom : 32'd0;
      trk_rate[16*s +: 16]  = trk_valid[s] ? 16'($urandom) : 16'd0;
    end
  endtask

  // Words and history entries as the report format gives them
  task automatic queue_report(input int frame_last);
    logic [15:0] words [WORDS];
    int          count;

    words[0] = 16'hED5A;
    words[1] = 16'(model_frames);
    count    = 0;
    for (int c = 0; c < 8; c++) count += res_valid[c];
    words[2] = 16'(count) << 8;
    count    = 0;
    for (int s = 0; s < 16; s++) count += trk_valid[s];
    words[2] = words[2] | 16'(count);
    words[3] = 16'd1088;
    words[4] = fit_cycles;
    words[5] = ref_pos;
    for (int c = 0; c < 8; c++) begin
      if (res_valid[c]) begin
        words[6+6*c]   = {1'b1, res_class[2*c +: 2], res_exp[5*c +: 5],
                          {2{res_lag[6*c+5]}}, res_lag[6*c +: 6]};
        words[6+6*c+1] = {5'd0, cand_bin[11*c +: 11]};
        words[6+6*c+2] = res_score[32*c+16 +: 16];
        words[6+6*c+3] = res_score[32*c +: 16];
        words[6+6*c+4] = cand_range[32*c+16 +: 16];
        words[6+6*c+5] = cand_range[32*c +: 16];
        entry[c] = {1'b1, res_class[2*c +: 2], res_exp[5*c +: 5], cand_bin[11*c +: 11],
                    cand_range[32*c +: 24], res_score[32*c+11 +: 21]};
      end else begin
        for (int k = 0; k < 6; k++) words[6+6*c+k] = '0;
        entry[c] = '0;
      end
    end
    for (int s = 0; s < 16; s++) begin
      words[54+4*s]   = {trk_valid[s], 11'd0, trk_score[4*s +: 4]};
      words[54+4*s+1] = trk_range[32*s+16 +: 16];
      words[54+4*s+2] = trk_range[32*s +: 16];
      words[54+4*s+3] = trk_rate[16*s +: 16];
    end
    expect_start.push_back(frame_last + RELEASE);
    expect_words.push_back(words);
  endtask

  task automatic pulse_track_done(input int k, input int frame_last);
    wait_cycle(k);
    queue_report(frame_last);
    track_done = 1'b1;
    wait_cycle(k + 1);
    track_done = 1'b0;
  endtask

  // One history read through the ring port
  task automatic hist_read(input int address, output logic [31:0] data);
    int waited;
    hist_req  = 1'b1;
    hist_addr = 9'(address);
    waited    = 0;
    @(negedge clk);
    while (!hist_ack) begin
      @(negedge clk);
      waited++;
      if (waited > 50) $fatal(1, "no hist_ack");
    end
    data = hist_rdata;
    @(posedge clk);
    #1;
    hist_req = 1'b0;
    expect_equal("hist_ack is one pulse", longint'(hist_ack), 0);
  endtask

  task automatic check_history(input int frame_number, input string name);
    logic [31:0] low;
    logic [31:0] high;
    int          base;
    base = 8 * (frame_number % 32);
    for (int c = 0; c < 8; c++) begin
      hist_read(2 * (base + c), low);
      hist_read(2 * (base + c) + 1, high);
      expect_equal($sformatf("%s entry %0d", name, base + c), longint'({high, low}),
                   longint'(entry[c]));
    end
  endtask

  // HOST MONITOR
  // Word w of a report must be on the pins in cycle F+R+w.
  int          word_index = -1;
  int          report_start;
  logic [15:0] report_words [WORDS];
  int          reports_seen = 0;

  int reset_edges = 0;

  always @(posedge clk) begin
    reset_edges <= rst_n ? 0 : reset_edges + 1;
  end

  // The pins clear at the first edge inside the reset, not before.
  always @(negedge clk) begin
    if (!rst_n) begin
      word_index = -1;
      if (reset_edges > 0) begin
        expect_equal("host_valid in reset", longint'(host_valid), 0);
        expect_equal("host_data in reset", longint'(host_data), 0);
      end
    end else if (!bist_mode_active) begin
      checks++;
      if ($isunknown({host_valid, host_data})) begin
        errors++;
        $error("unknown host pins in cycle %0d", cycle);
      end
      if (word_index < 0 && host_valid) begin
        if (expect_start.size() == 0) begin
          errors++;
          $error("unexpected report in cycle %0d", cycle);
        end else begin
          report_start = expect_start[0];
          report_words = expect_words[0];
          expect_start.delete(0);
          expect_words.delete(0);
          expect_equal("word 0 cycle", longint'(cycle), longint'(report_start));
          word_index = 0;
        end
      end
      if (word_index >= 0) begin
        expect_equal($sformatf("host_valid word %0d", word_index), longint'(host_valid), 1);
        if (word_index == 2) begin
          logic flag;
          flag = 1'b0;
          foreach (overrun_cycles[i]) begin
            if (overrun_cycles[i] > last_cut && overrun_cycles[i] <= report_start) flag = 1'b1;
          end
          last_cut = report_start;
          report_words[2][15] = flag;
        end
        expect_equal($sformatf("report at %0d word %0d", report_start, word_index),
                     longint'(host_data), longint'(report_words[word_index]));
        word_index++;
        if (word_index == WORDS) begin
          word_index = -1;
          reports_seen++;
        end
      end else if (host_valid) begin
        errors++;
        $error("host_valid outside a report in cycle %0d", cycle);
      end
    end
  end

  // SEQUENCE
  initial begin
    int          frame_a;
    int          frame_b;
    int          frame_c;
    int          frame_d;
    int          frame_last;
    logic [15:0] held_word;
    logic [31:0] data;

    #2;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    expect_equal("busy after reset", longint'(busy), 0);
    checks++;
    if ($isunknown({host_valid, host_data, frames, busy, hist_ack, bist_fail_history})) begin
      errors++;
      $error("unknown output after reset");
    end

    // Frame A: an overrun in cycle F+R goes into its report, one in cycle
    // F+R+1 into the next.
    frame_a = 100;
    random_results();
    fork
      pulse_overrun(frame_a + RELEASE, 2);
    join_none
    pulse_frame_end(frame_a);
    wait_cycle(frame_a + 3);
    expect_equal("busy after frame_end", longint'(busy), 1);
    pulse_track_done(frame_a + 8000, frame_a);
    wait_cycle(frame_a + 8020);
    check_history(0, "frame A");
    wait_cycle(frame_a + RELEASE - 1);
    expect_equal("host_valid before F+R", longint'(host_valid), 0);

    // Frame B ends at F_A+R, so its frame_end meets the report of A. The
    // next peak search changes cand_bin and ref_pos at F_B+16.
    frame_b = frame_a + RELEASE;
    pulse_frame_end(frame_b);
    wait_cycle(frame_b + 16);
    cand_bin = ~cand_bin;
    ref_pos  = ~ref_pos;
    wait_cycle(frame_a + RELEASE + WORDS + 2);
    expect_equal("frames after A", longint'(frames), 1);
    expect_equal("busy after A", longint'(busy), 1);
    model_frames = 1;
    random_results();
    pulse_track_done(frame_b + 9000, frame_b);
    wait_cycle(frame_b + 9020);
    check_history(1, "frame B");

    // Frame C: an overrun between reports, and a ring read that waits for
    // the history write and sees its data
    frame_c = frame_b + RELEASE + 500;
    wait_cycle(frame_b + RELEASE + WORDS + 2);
    expect_equal("idle between frames", longint'(busy), 0);
    expect_equal("frames after B", longint'(frames), 2);
    pulse_overrun(frame_c - 100);
    pulse_frame_end(frame_c);
    model_frames = 2;
    random_results();
    pulse_track_done(frame_c + 7000, frame_c);
    hist_read(2 * (16 + 7) + 1, data);
    expect_equal("read behind the write", longint'(data), longint'(entry[7][63:32]));
    check_history(2, "frame C");

    // Core reset in the middle of report C, between clock edges
    wait_cycle(frame_c + RELEASE + 30);
    #2;
    held_word = host_data;
    rst_n     = 1'b0;
    #1;
    expect_equal("host_valid holds until the edge", longint'(host_valid), 1);
    expect_equal("host_data holds until the edge", longint'(host_data), longint'(held_word));
    expect_start.delete();
    expect_words.delete();
    @(posedge clk);
    #1;
    expect_equal("host_valid cleared at the edge", longint'(host_valid), 0);
    expect_equal("host_data cleared at the edge", longint'(host_data), 0);
    repeat (20) @(posedge clk);
    #1;
    rst_n = 1'b1;
    expect_equal("frames after reset", longint'(frames), 0);
    repeat (200) @(posedge clk);
    #1;
    expect_equal("busy after reset", longint'(busy), 0);

    // BIST display on the host pins
    bist_mode_active = 1'b1;
    bist_done        = 1'b1;
    bist_fail        = 9'h155;
    @(posedge clk);
    #1;
    expect_equal("BIST display valid", longint'(host_valid), 1);
    expect_equal("BIST display data", longint'(host_data), longint'(16'h0155));
    bist_done = 1'b0;
    bist_busy = 1'b1;
    bist_fail = 9'h0aa;
    @(posedge clk);
    #1;
    expect_equal("BIST busy valid", longint'(host_valid), 0);
    expect_equal("BIST busy data", longint'(host_data), longint'(16'h80aa));
    bist_mode_active = 1'b0;
    bist_busy        = 1'b0;
    bist_fail        = '0;
    @(posedge clk);
    #1;
    expect_equal("display off", longint'(host_valid), 0);
    last_cut = cycle;

    // Frame D after the reset is frame 0 again
    frame_d = cycle + 10;
    model_frames = 0;
    random_results();
    pulse_frame_end(frame_d);
    pulse_track_done(frame_d + 6000, frame_d);
    wait_cycle(frame_d + 6020);
    check_history(0, "frame D");
    wait_cycle(frame_d + RELEASE + WORDS + 2);
    expect_equal("frames after D", longint'(frames), 1);
    expect_equal("busy after D", longint'(busy), 0);

    // History entries wrap after 32 frames
    frame_last = cycle + 5 - RELEASE;
    for (int n = 1; n <= 33; n++) begin
      frame_last = frame_last + RELEASE;
      pulse_frame_end(frame_last);
      wait_cycle(frame_last + WORDS + 2);
      model_frames = n;
      random_results();
      pulse_track_done(frame_last + 2000, frame_last);
      if (n == 32 || n == 33) begin
        wait_cycle(frame_last + 2020);
        check_history(n, $sformatf("frame %0d", n));
      end
    end
    wait_cycle(frame_last + RELEASE + WORDS + 2);

    expect_equal("reports seen", longint'(reports_seen), 2 + 1 + 33);
    expect_equal("queue empty", longint'(expect_start.size()), 0);

    if (errors == 0) begin
      $display("REPORT PASS %0d checks", checks);
    end else begin
      $display("REPORT FAIL %0d of %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
