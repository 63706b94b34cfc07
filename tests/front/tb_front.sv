module tb_front;

  localparam int LATENCY = 10240;
  localparam int PEAK_START = 16;
  localparam int FIT_START = 1088;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DUT SIGNALS
  logic [11:0] adc_meas = '0;
  logic [11:0] adc_ref = '0;
  logic        laser_trig = 1'b1;
  logic        cfg_enable = 1'b0;
  logic [12:0] cfg_shots = 13'd1;
  logic [15:0] cfg_meas_delay = '0;
  logic [15:0] cfg_ref_delay = '0;
  logic [11:0] cfg_meas_offset = '0;
  logic [11:0] cfg_ref_offset = '0;
  logic [31:0] cfg_threshold = 32'd1;
  logic        bist_busy = 1'b0;
  logic        rb_req = 1'b0;
  logic [12:0] rb_addr = '0;

  logic        meas_valid;
  logic        meas_first;
  logic [10:0] meas_bin;
  logic [12:0] meas_sample;
  logic        ref_valid;
  logic        ref_first;
  logic [7:0]  ref_bin;
  logic [12:0] ref_sample;
  logic        fill_buf;
  logic        frame_end;
  logic        frame_buf;
  logic [15:0] frame_meas_delay;
  logic [15:0] frame_ref_delay;
  logic        capture_busy;
  logic        frame_open;
  logic        trig_ignored;
  logic        overrun;

  logic        pr_meas_en;
  logic [9:0]  pr_meas_addr;
  logic [31:0] pr_meas_even;
  logic [31:0] pr_meas_odd;
  logic        pr_ref_en;
  logic [7:0]  pr_ref_addr;
  logic [31:0] pr_ref_data;
  logic        rb_ack;
  logic [31:0] rb_rdata;
  logic [3:0]  bist_fail_meas;
  logic [1:0]  bist_fail_ref;

  logic            peak_done;
  logic [7:0]      cand_valid;
  logic [8*11-1:0] cand_bin;
  logic [8*32-1:0] cand_peak;
  logic [15:0]     ref_pos;
  logic            peak_busy;

  // UNITS
  edm_capture u_capture (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .shift_slot       (4'd0),
    .adc_meas         (adc_meas),
    .adc_ref          (adc_ref),
    .laser_trig       (laser_trig),
    .cfg_enable       (cfg_enable),
    .cfg_shots        (cfg_shots),
    .cfg_meas_delay   (cfg_meas_delay),
    .cfg_ref_delay    (cfg_ref_delay),
    .cfg_meas_offset  (cfg_meas_offset),
    .cfg_ref_offset   (cfg_ref_offset),
    .bist_busy        (bist_busy),
    .meas_valid       (meas_valid),
    .meas_first       (meas_first),
    .meas_bin         (meas_bin),
    .meas_sample      (meas_sample),
    .ref_valid        (ref_valid),
    .ref_first        (ref_first),
    .ref_bin          (ref_bin),
    .ref_sample       (ref_sample),
    .fill_buf         (fill_buf),
    .frame_end        (frame_end),
    .frame_buf        (frame_buf),
    .frame_meas_delay (frame_meas_delay),
    .frame_ref_delay  (frame_ref_delay),
    .capture_busy     (capture_busy),
    .frame_open       (frame_open),
    .trig_ignored     (trig_ignored),
    .overrun          (overrun)
  );

  edm_accum u_accum (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .shift_slot     (4'd0),
    .meas_valid     (meas_valid),
    .meas_first     (meas_first),
    .meas_bin       (meas_bin),
    .meas_sample    (meas_sample),
    .ref_valid      (ref_valid),
    .ref_first      (ref_first),
    .ref_bin        (ref_bin),
    .ref_sample     (ref_sample),
    .fill_buf       (fill_buf),
    .proc_buf       (frame_buf),
    .pr_meas_en     (pr_meas_en),
    .pr_meas_addr   (pr_meas_addr),
    .pr_meas_even   (pr_meas_even),
    .pr_meas_odd    (pr_meas_odd),
    .pr_ref_en      (pr_ref_en),
    .pr_ref_addr    (pr_ref_addr),
    .pr_ref_data    (pr_ref_data),
    .rb_req         (rb_req),
    .rb_addr        (rb_addr),
    .rb_ack         (rb_ack),
    .rb_rdata       (rb_rdata),
    .bist_en        (1'b0),
    .bist_we        (1'b0),
    .bist_re        (1'b0),
    .bist_addr      (10'd0),
    .bist_bg        (1'b0),
    .bist_fail_meas (bist_fail_meas),
    .bist_fail_ref  (bist_fail_ref)
  );

  edm_peak u_peak (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .shift_slot    (4'd0),
    .frame_end     (frame_end),
    .cfg_threshold (cfg_threshold),
    .pr_meas_en    (pr_meas_en),
    .pr_meas_addr  (pr_meas_addr),
    .pr_meas_even  (pr_meas_even),
    .pr_meas_odd   (pr_meas_odd),
    .pr_ref_en     (pr_ref_en),
    .pr_ref_addr   (pr_ref_addr),
    .pr_ref_data   (pr_ref_data),
    .peak_done     (peak_done),
    .cand_valid    (cand_valid),
    .cand_bin      (cand_bin),
    .cand_peak     (cand_peak),
    .ref_pos       (ref_pos),
    .busy          (peak_busy)
  );

  // REFERENCE MODEL
  class FrameRecord;
    int f;
    int buffer;
    int meas_delay;
    int ref_delay;
    int threshold;
    int meas [2048];
    int refv [256];
  endclass

  int          errors = 0;
  int unsigned edge_count = 0;

  // Expected events by cycle
  bit exp_frame_end [int];
  bit exp_overrun [int];
  bit exp_ignored [int];
  FrameRecord frame_of_end [int];

  // Capture model state
  bit trig_prev;
  int pending_rise [$];
  bit shot_on;
  int shot_e;
  int shot_l;
  int shot_meas_delay;
  int shot_ref_delay;
  int shot_meas_offset;
  int shot_ref_offset;
  bit shot_first;
  bit shot_last;
  bit frame_on;
  int frame_shots_m1;
  int frame_shot_index;
  int frame_meas_delay_m;
  int frame_ref_delay_m;
  int frame_meas_offset_m;
  int frame_ref_offset_m;
  bit any_kept;
  int last_kept_f;
  int fill;
  int exp_meas [2][2048];
  int exp_ref [2][256];
  bit known_meas [2][2048];
  bit known_ref [2][256];

  // Event counts
  int count_kept = 0;
  int count_overrun = 0;
  int count_ignored = 0;
  int count_peak = 0;
  int count_ring = 0;

  function automatic int shots_minus_one(logic [12:0] shots);
    if (shots == 0) begin
      return 0;
    end
    if (shots > 4096) begin
      return 4095;
    end
    return int'(shots) - 1;
  endfunction

  task automatic model_reset();
    trig_prev = 1'b1;
    pending_rise.delete();
    shot_on = 1'b0;
    frame_on = 1'b0;
    any_kept = 1'b0;
    fill = 0;
  endtask

  task automatic model_edge(int n);
    int sample_meas;
    int sample_ref;
    int k;
    bit rise;

    sample_meas = int'($signed(adc_meas));
    sample_ref  = int'($signed(adc_ref));

    // Window samples of the shot in progress
    if (shot_on) begin
      k = n - (shot_e + 3 + shot_meas_delay);
      if (k >= 0 && k < 2048) begin
        if (!shot_first && !known_meas[fill][k]) begin
          $error("model: measurement bin %0d added before it was written", k);
          errors++;
        end
        exp_meas[fill][k] = (shot_first ? 0 : exp_meas[fill][k]) + sample_meas - shot_meas_offset;
        known_meas[fill][k] = 1'b1;
      end
      k = n - (shot_e + 3 + shot_ref_delay);
      if (k >= 0 && k < 256) begin
        exp_ref[fill][k] = (shot_first ? 0 : exp_ref[fill][k]) + sample_ref - shot_ref_offset;
        known_ref[fill][k] = 1'b1;
      end
    end

    // Shot end and frame end, decided at edge L+1
    if (shot_on && n == shot_l + 1) begin
      shot_on = 1'b0;
      if (shot_last && frame_on && cfg_enable) begin
        frame_on = 1'b0;
        if (!any_kept || shot_l - last_kept_f >= LATENCY) begin
          FrameRecord record;
          record = new();
          record.f = shot_l;
          record.buffer = fill;
          record.meas_delay = frame_meas_delay_m;
          record.ref_delay = frame_ref_delay_m;
          record.threshold = int'(cfg_threshold);
          record.meas = exp_meas[fill];
          record.refv = exp_ref[fill];
          any_kept = 1'b1;
          last_kept_f = shot_l;
          exp_frame_end[n] = 1'b1;
          frame_of_end[n] = record;
          fill = 1 - fill;
        end else begin
          exp_overrun[n] = 1'b1;
        end
      end
    end

    if (!cfg_enable) begin
      frame_on = 1'b0;
    end

    // Trigger edge and decision at E+2
    rise = laser_trig & ~trig_prev;
    trig_prev = laser_trig;
    if (rise) begin
      pending_rise.push_back(n);
    end
    if (pending_rise.size() > 0 && pending_rise[0] + 2 == n) begin
      int e;
      e = pending_rise.pop_front();
      if (cfg_enable && !bist_busy && !shot_on) begin
        bit first;
        first = !frame_on;
        if (first) begin
          frame_on = 1'b1;
          frame_shots_m1 = shots_minus_one(cfg_shots);
          frame_shot_index = 0;
          frame_meas_delay_m = int'(cfg_meas_delay);
          frame_ref_delay_m = int'(cfg_ref_delay);
          frame_meas_offset_m = int'($signed(cfg_meas_offset));
          frame_ref_offset_m = int'($signed(cfg_ref_offset));
        end else begin
          frame_shot_index++;
        end
        shot_on = 1'b1;
        shot_e = e;
        shot_first = first;
        shot_last = (frame_shot_index == frame_shots_m1);
        shot_meas_delay = frame_meas_delay_m;
        shot_ref_delay = frame_ref_delay_m;
        shot_meas_offset = frame_meas_offset_m;
        shot_ref_offset = frame_ref_offset_m;
        if (frame_meas_delay_m + 2047 > frame_ref_delay_m + 255) begin
          shot_l = e + 3 + frame_meas_delay_m + 2047;
        end else begin
          shot_l = e + 3 + frame_ref_delay_m + 255;
        end
      end else begin
        exp_ignored[n] = 1'b1;
      end
    end
  endtask

  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      model_reset();
    end else begin
      model_edge(int'(edge_count));
    end
  end

  // Candidates of the processing rules
  task automatic model_peaks(FrameRecord record, output int model_bins [8], output int model_values [8],
                             output int count);
    count = 0;
    for (int k = 1; k <= 2046; k++) begin
      int v;
      v = record.meas[k];
      if (v > record.meas[k-1] && v >= record.meas[k+1] && v >= record.threshold) begin
        int position;
        position = count;
        for (int c = count - 1; c >= 0; c--) begin
          if (v > model_values[c]) begin
            position = c;
          end
        end
        if (position < 8) begin
          for (int c = 7; c > position; c--) begin
            model_bins[c] = model_bins[c-1];
            model_values[c] = model_values[c-1];
          end
          model_bins[position] = k;
          model_values[position] = v;
          if (count < 8) begin
            count++;
          end
        end
      end
    end
  endtask

  function automatic int model_ref_pos(FrameRecord record);
    int r;
    longint y_minus;
    longint y_zero;
    longint y_plus;
    longint d;
    longint f;

    r = 0;
    for (int k = 1; k < 256; k++) begin
      if (record.refv[k] > record.refv[r]) begin
        r = k;
      end
    end
    if (r == 0 || r == 255) begin
      return 64 * r;
    end
    y_minus = longint'(record.refv[r-1]);
    y_zero = longint'(record.refv[r]);
    y_plus = longint'(record.refv[r+1]);
    d = y_minus - 2 * y_zero + y_plus;
    if (d == 0) begin
      return 64 * r;
    end
    f = (32 * (y_minus - y_plus)) / d;
    if (f > 32) begin
      f = 32;
    end
    if (f < -32) begin
      f = -32;
    end
    return 64 * r + int'(f);
  endfunction

  // CHECKS
  task automatic fail(string message);
    $error("cycle %0d: %s", edge_count, message);
    errors++;
  endtask

  function automatic int peek_meas(int buffer, int bin);
    logic [31:0] word;
    case ({buffer[0], bin[0]})
      2'b00: word = u_accum.u_meas_b0_lo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[bin / 2];
      2'b01: word = u_accum.u_meas_b0_hi.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[bin / 2];
      2'b10: word = u_accum.u_meas_b1_lo.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[bin / 2];
      default: word = u_accum.u_meas_b1_hi.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[bin / 2];
    endcase
    if ($isunknown(word)) begin
      return 32'h7fff_ffff;
    end
    return int'(word);
  endfunction

  function automatic int peek_ref(int buffer, int bin);
    logic [31:0] word;
    if (buffer == 0) begin
      word = u_accum.u_ref_b0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[bin];
    end else begin
      word = u_accum.u_ref_b1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[bin];
    end
    if ($isunknown(word)) begin
      return 32'h7fff_ffff;
    end
    return int'(word);
  endfunction

  task automatic check_buffer(FrameRecord record);
    int bad;
    bad = 0;
    for (int k = 0; k < 2048; k++) begin
      if (peek_meas(record.buffer, k) != record.meas[k]) begin
        if (bad < 5) begin
          fail($sformatf("buffer %0d bin %0d holds %0d, expected %0d", record.buffer, k,
                         peek_meas(record.buffer, k), record.meas[k]));
        end
        bad++;
      end
    end
    for (int k = 0; k < 256; k++) begin
      if (peek_ref(record.buffer, k) != record.refv[k]) begin
        if (bad < 5) begin
          fail($sformatf("reference buffer %0d bin %0d holds %0d, expected %0d", record.buffer, k,
                         peek_ref(record.buffer, k), record.refv[k]));
        end
        bad++;
      end
    end
  endtask

  FrameRecord current;
  bit         pr_meas_en_last = 1'b0;

  always @(negedge clk) begin
    int c;
    c = int'(edge_count);
    if (rst_n) begin
      if (capture_busy !== shot_on) begin
        fail($sformatf("capture_busy %b, expected %b", capture_busy, shot_on));
      end
      if (frame_open !== frame_on) begin
        fail($sformatf("frame_open %b, expected %b", frame_open, frame_on));
      end
      if (trig_ignored !== exp_ignored.exists(c)) begin
        fail($sformatf("trig_ignored %b", trig_ignored));
      end
      if (overrun !== exp_overrun.exists(c)) begin
        fail($sformatf("overrun %b", overrun));
      end
      if (frame_end !== exp_frame_end.exists(c)) begin
        fail($sformatf("frame_end %b", frame_end));
      end
      if ($isunknown({meas_valid, ref_valid, fill_buf, pr_meas_en, pr_ref_en, peak_done, peak_busy,
                      rb_ack, cand_valid})) begin
        fail("control output unknown");
      end

      count_ignored += trig_ignored;
      count_overrun += overrun;

      // Frame end: buffer, delays, then the search start
      if (frame_end && exp_frame_end.exists(c)) begin
        current = frame_of_end[c];
        count_kept++;
        if (frame_buf !== current.buffer[0]) begin
          fail($sformatf("frame_buf %b, expected %0d", frame_buf, current.buffer));
        end
        if (frame_meas_delay !== 16'(current.meas_delay) || frame_ref_delay !== 16'(current.ref_delay)) begin
          fail("frame delays differ");
        end
      end

      if (pr_meas_en && !pr_meas_en_last) begin
        if (current == null || c != current.f + PEAK_START) begin
          fail("peak search did not start at F+16");
        end
      end
      pr_meas_en_last = pr_meas_en;

      if (peak_done) begin
        int model_bins [8];
        int model_values [8];
        int count;
        int position;

        count_peak++;
        if (current == null || c >= current.f + FIT_START) begin
          fail("peak_done late");
        end else begin
          check_buffer(current);
          model_peaks(current, model_bins, model_values, count);
          for (int cand = 0; cand < 8; cand++) begin
            if (cand_valid[cand] !== (cand < count)) begin
              fail($sformatf("candidate %0d valid %b", cand, cand_valid[cand]));
            end else if (cand < count) begin
              if (int'(cand_bin[11*cand +: 11]) != model_bins[cand]
                  || int'(cand_peak[32*cand +: 32]) != model_values[cand]) begin
                fail($sformatf("candidate %0d bin %0d value %0d, expected bin %0d value %0d", cand,
                               cand_bin[11*cand +: 11], $signed(cand_peak[32*cand +: 32]),
                               model_bins[cand], model_values[cand]));
              end
            end
          end
          position = model_ref_pos(current);
          if (int'($signed(ref_pos)) != position) begin
            fail($sformatf("ref_pos %0d, expected %0d", $signed(ref_pos), position));
          end
          $display("frame F=%0d: %0d candidates, first bin %0d value %0d, ref_pos %0d, done at F+%0d",
                   current.f, count, model_bins[0], model_values[0], position, c - current.f);
        end
      end
    end
  end

  // Port A and port B must never meet on one address
  always @(negedge clk) begin
    if (u_accum.u_meas_b0_lo.u_macro.A_MEN && u_accum.u_meas_b0_lo.u_macro.B_MEN
        && u_accum.u_meas_b0_lo.u_macro.A_ADDR == u_accum.u_meas_b0_lo.u_macro.B_ADDR) begin
      fail("u_meas_b0_lo read and write on one address");
    end
    if (u_accum.u_meas_b0_hi.u_macro.A_MEN && u_accum.u_meas_b0_hi.u_macro.B_MEN
        && u_accum.u_meas_b0_hi.u_macro.A_ADDR == u_accum.u_meas_b0_hi.u_macro.B_ADDR) begin
      fail("u_meas_b0_hi read and write on one address");
    end
    if (u_accum.u_meas_b1_lo.u_macro.A_MEN && u_accum.u_meas_b1_lo.u_macro.B_MEN
        && u_accum.u_meas_b1_lo.u_macro.A_ADDR == u_accum.u_meas_b1_lo.u_macro.B_ADDR) begin
      fail("u_meas_b1_lo read and write on one address");
    end
    if (u_accum.u_meas_b1_hi.u_macro.A_MEN && u_accum.u_meas_b1_hi.u_macro.B_MEN
        && u_accum.u_meas_b1_hi.u_macro.A_ADDR == u_accum.u_meas_b1_hi.u_macro.B_ADDR) begin
      fail("u_meas_b1_hi read and write on one address");
    end
    if (u_accum.u_ref_b0.u_macro.A_MEN && u_accum.u_ref_b0.u_macro.B_MEN
        && u_accum.u_ref_b0.u_macro.A_ADDR == u_accum.u_ref_b0.u_macro.B_ADDR) begin
      fail("u_ref_b0 read and write on one address");
    end
    if (u_accum.u_ref_b1.u_macro.A_MEN && u_accum.u_ref_b1.u_macro.B_MEN
        && u_accum.u_ref_b1.u_macro.A_ADDR == u_accum.u_ref_b1.u_macro.B_ADDR) begin
      fail("u_ref_b1 read and write on one address");
    end
  end

  // STIMULUS
  // Waveforms follow the windows of the last trigger, with noise elsewhere
  int wave_meas [2048];
  int wave_ref [256];
  bit wave_meas_on = 1'b0;
  bit wave_ref_on = 1'b0;
  int wave_meas_base = 0;
  int wave_ref_base = 0;

  always @(negedge clk) begin
    int n;
    n = int'(edge_count) + 1;
    if (wave_meas_on && n >= wave_meas_base && n < wave_meas_base + 2048) begin
      adc_meas <= 12'(wave_meas[n - wave_meas_base]);
    end else begin
      adc_meas <= 12'($urandom);
    end
    if (wave_ref_on && n >= wave_ref_base && n < wave_ref_base + 256) begin
      adc_ref <= 12'(wave_ref[n - wave_ref_base]);
    end else begin
      adc_ref <= 12'($urandom);
    end
  end

  task automatic wait_before_edge(int n);
    while (int'(edge_count) < n - 1) begin
      @(negedge clk);
    end
  endtask

  // High at edges e to e+width-1, returns after the decision at e+2 so that
  // settings changed next belong to the next trigger
  task automatic pulse(int e, int width = 2, bit settle = 1'b1);
    wait_before_edge(e);
    laser_trig = 1'b1;
    wave_meas_base = e + 3 + int'(cfg_meas_delay);
    wave_ref_base = e + 3 + int'(cfg_ref_delay);
    wait_before_edge(e + width);
    laser_trig = 1'b0;
    if (settle) begin
      wait_before_edge(e + 3);
    end
  endtask

  task automatic configure(int shots, int meas_delay, int ref_delay, int meas_offset, int ref_offset);
    cfg_shots = 13'(shots);
    cfg_meas_delay = 16'(meas_delay);
    cfg_ref_delay = 16'(ref_delay);
    cfg_meas_offset = 12'(meas_offset);
    cfg_ref_offset = 12'(ref_offset);
  endtask

  task automatic ring_check(int buffer);
    for (int k = 0; k < 2048 + 256; k++) begin
      int expected;
      bit known;
      if (k < 2048) begin
        rb_addr = {1'b0, buffer[0], 11'(k)};
        expected = exp_meas[buffer][k];
        known = known_meas[buffer][k];
      end else begin
        rb_addr = {1'b1, 3'b000, buffer[0], 8'(k - 2048)};
        expected = exp_ref[buffer][k - 2048];
        known = known_ref[buffer][k - 2048];
      end
      rb_req = 1'b1;
      do begin
        @(negedge clk);
      end while (!rb_ack);
      rb_req = 1'b0;
      if (known && int'(rb_rdata) != expected) begin
        fail($sformatf("ring read %h gave %0d, expected %0d", rb_addr, rb_rdata, expected));
      end
      count_ring++;
    end
  endtask

  // Hand-worked candidate lists, bin -1 for an invalid candidate
  task automatic check_list(int expected_bins [8], int expected_values [8]);
    for (int cand = 0; cand < 8; cand++) begin
      if (expected_bins[cand] < 0) begin
        if (cand_valid[cand] !== 1'b0) begin
          fail($sformatf("candidate %0d should be invalid", cand));
        end
      end else if (cand_valid[cand] !== 1'b1 || int'(cand_bin[11*cand +: 11]) != expected_bins[cand]
                   || int'(cand_peak[32*cand +: 32]) != expected_values[cand]) begin
        fail($sformatf("candidate %0d is bin %0d value %0d, worked example gives bin %0d value %0d",
                       cand, cand_bin[11*cand +: 11], $signed(cand_peak[32*cand +: 32]),
                       expected_bins[cand], expected_values[cand]));
      end
    end
  endtask

  initial begin
    // Trigger held high across the reset is never taken
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    wait_before_edge(30);
    laser_trig = 1'b0;
    cfg_enable = 1'b1;

    // Frame 1: three shots of noise at the shortest period, ignored triggers in
    // the delay, in the window and one cycle early
    configure(3, 7, 40, -5, 3);
    pulse(100);
    pulse(104, 1, 1'b0);
    pulse(1000);
    pulse(2156);
    pulse(4211, 1, 1'b0);
    pulse(4213);

    // Dropped frame, filling buffer 1 while buffer 0 is searched
    configure(3, 0, 0, 0, 0);
    pulse(6500);
    wait_before_edge(7000);
    cfg_enable = 1'b0;
    pulse(7005);
    wait_before_edge(7012);
    cfg_enable = 1'b1;

    // Trigger during BIST
    wait_before_edge(11990);
    bist_busy = 1'b1;
    pulse(12000);
    wait_before_edge(12010);
    bist_busy = 1'b0;

    // Frame 2: ends at F1 + R - 1, an overrun
    configure(1, 0, 0, 100, -100);
    pulse(14459);

    // Frame 3: two shots, reference window later, reference maximum at bin 0
    for (int k = 0; k < 256; k++) begin
      wave_ref[k] = (k % 7) * 10;
    end
    wave_ref[0] = 1500;
    wave_ref[1] = 1400;
    wave_ref_on = 1'b1;
    configure(2, 100, 2000, 0, -7);
    pulse(17000);
    pulse(19257);
    wait_before_edge(21600);
    wave_ref_on = 1'b0;

    // Frame 4: ends exactly R after frame 3, edge cases of the search
    for (int k = 0; k < 2048; k++) begin
      wave_meas[k] = -100;
    end
    wave_meas[1] = 500;
    wave_meas[2] = 400;
    wave_meas[100] = 300;
    wave_meas[101] = 300;
    wave_meas[200] = -20;
    wave_meas[210] = -40;
    wave_meas[220] = -30;
    wave_meas[1000] = 300;
    wave_meas[1500] = 2047;
    wave_meas[2046] = 600;
    wave_meas[2047] = 600;
    for (int k = 0; k < 256; k++) begin
      wave_ref[k] = 0;
    end
    wave_ref[99] = 300;
    wave_ref[100] = 1000;
    wave_ref[101] = 700;
    wave_ref[200] = 1000;
    wave_meas_on = 1'b1;
    wave_ref_on = 1'b1;
    cfg_threshold = -32'sd30;
    configure(0, 50, 10, 0, 0);
    pulse(29655);
    wait_before_edge(31755 + FIT_START);
    check_list('{1500, 2046, 1, 100, 1000, 200, 220, -1}, '{2047, 600, 500, 300, 300, -20, -30, 0});
    if (ref_pos !== 16'd6412) begin
      fail("worked reference position 6412 missed");
    end

    // Frame 5: more maxima than candidates, ties at the cut, reference at bin 255
    for (int k = 0; k < 2048; k++) begin
      wave_meas[k] = 0;
    end
    wave_meas[500] = 1000;
    wave_meas[600] = 900;
    wave_meas[10] = 800;
    wave_meas[20] = 800;
    wave_meas[30] = 800;
    wave_meas[700] = 700;
    wave_meas[702] = 700;
    wave_meas[704] = 700;
    wave_meas[800] = 700;
    wave_meas[802] = 700;
    wave_meas[1] = 600;
    wave_meas[2046] = 650;
    wave_meas[901] = 750;
    wave_meas[902] = 750;
    wave_meas[1200] = 760;
    wave_meas[1201] = 760;
    wave_meas[1202] = 760;
    for (int k = 0; k < 256; k++) begin
      wave_ref[k] = k;
    end
    wave_ref[255] = 2000;
    cfg_threshold = 32'd1;
    configure(1, 0, 0, 0, 0);
    pulse(41000);
    wait_before_edge(43050 + FIT_START);
    check_list('{500, 600, 10, 20, 30, 1200, 901, 700}, '{1000, 900, 800, 800, 800, 760, 750, 700});

    // Frame 6: noise with a reference pulse of negative fraction
    wait_before_edge(44000);
    wave_meas_on = 1'b0;
    for (int k = 0; k < 256; k++) begin
      wave_ref[k] = 0;
    end
    wave_ref[49] = 800;
    wave_ref[50] = 900;
    wave_ref[51] = 200;
    configure(2, 20, 0, 11, 0);
    pulse(53500);
    pulse(55600);

    // Frame 7: enable low only in the last cycle drops the frame
    configure(1, 0, 0, 0, 0);
    pulse(58000);
    wait_before_edge(60051);
    cfg_enable = 1'b0;
    wait_before_edge(60052);
    cfg_enable = 1'b1;
    wait_before_edge(60100);

    // Ring reads of both buffers while idle
    ring_check(0);
    ring_check(1);
    repeat (20) @(negedge clk);

    if (count_kept != 5 || count_overrun != 1 || count_ignored != 5 || count_peak != 5) begin
      fail($sformatf("events: %0d kept, %0d overruns, %0d ignored, %0d searches", count_kept,
                     count_overrun, count_ignored, count_peak));
    end
    $display("%0d kept frames, %0d overruns, %0d ignored triggers, %0d ring reads", count_kept,
             count_overrun, count_ignored, count_ring);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed: %0d errors", errors);
    end
    $finish;
  end

endmodule
