// Candidate search over a finished frame and the reference pulse position.
module edm_peak #(
  parameter int GROUP = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      shift_slot,

  input  logic            frame_end,
  input  logic [31:0]     cfg_threshold,

  output logic            pr_meas_en,
  output logic [9:0]      pr_meas_addr,
  input  logic [31:0]     pr_meas_even,
  input  logic [31:0]     pr_meas_odd,
  output logic            pr_ref_en,
  output logic [7:0]      pr_ref_addr,
  input  logic [31:0]     pr_ref_data,

  output logic            peak_done,
  output logic [7:0]      cand_valid,
  output logic [8*11-1:0] cand_bin,
  output logic [8*32-1:0] cand_peak,
  output logic [15:0]     ref_pos,
  output logic            busy
);

  localparam int READ_DELAY = 4;     // request to data on the read port
  localparam logic [3:0] START_WAIT = 4'd13;

  logic        clk_ctrl;
  logic        clk_threshold;
  logic        clk_pair;
  logic        clk_found;
  logic        clk_list;
  logic        clk_ref_in;
  logic        clk_ref_peak;
  logic        clk_pos;

  // Sequencing
  logic        waiting;
  logic [3:0]  start_count;
  logic        start;
  logic [READ_DELAY:1] meas_request_stage;
  logic [READ_DELAY:1] ref_request_stage;
  logic        meas_arrive;
  logic        ref_arrive;
  logic [9:0]  meas_arrive_index;
  logic [7:0]  ref_arrive_index;
  logic        meas_done;
  logic        ref_done;
  logic signed [31:0] threshold;

  // Pair stage: bins 2a-2 to 2a+1
  logic        pair_valid;
  logic [9:0]  pair_index;
  logic signed [31:0] prev_even;
  logic signed [31:0] prev_odd;
  logic signed [31:0] cur_even;
  logic signed [31:0] cur_odd;
  logic        odd_max;
  logic        even_max;

  // Found stage
  logic        found_valid;
  logic        found_last;
  logic [10:0] found_bin;
  logic signed [31:0] found_value;

  // Candidate list
  logic [7:0]  beats;
  logic [10:0] list_bin  [8];
  logic [31:0] list_peak [8];
  logic [7:0]  next_valid;
  logic [10:0] next_bin  [8];
  logic [31:0] next_peak [8];
  logic        finish;

  // Reference search
  logic        ref_sample_valid;
  logic [7:0]  ref_sample_index;
  logic signed [31:0] ref_cur;
  logic signed [31:0] ref_prev;
  logic signed [31:0] ref_max;
  logic [7:0]  ref_peak_bin;
  logic signed [31:0] ref_minus;
  logic signed [31:0] ref_plus;
  logic        plus_pending;
  logic        frac_start;
  logic        frac_done;
  logic [6:0]  frac;

  // CLOCK GATES
  edm_clock_gate #(.GROUP(GROUP)) u_gate_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_ctrl)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_threshold (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (start),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_threshold)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_pair (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (meas_arrive),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_pair)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_found (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (pair_valid),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_found)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_list (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (start | found_valid),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_list)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_ref_in (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (ref_arrive),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_ref_in)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_ref_peak (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (ref_sample_valid),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_ref_peak)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_pos (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (frac_done),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_pos)
  );

  // SEQUENCE
  // frame_end comes in cycle F+1, so the count reaches 0 in cycle F+15 and
  // the first read requests go out in cycle F+16.
  assign start       = waiting & (start_count == 4'd0);
  assign meas_arrive = meas_request_stage[READ_DELAY];
  assign ref_arrive  = ref_request_stage[READ_DELAY];
  assign finish      = busy & meas_done & ref_done;

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      waiting            <= 1'b0;
      start_count        <= '0;
      busy               <= 1'b0;
      peak_done          <= 1'b0;
      pr_meas_en         <= 1'b0;
      pr_meas_addr       <= '0;
      pr_ref_en          <= 1'b0;
      pr_ref_addr        <= '0;
      meas_request_stage <= '0;
      ref_request_stage  <= '0;
      meas_arrive_index  <= '0;
      ref_arrive_index   <= '0;
      meas_done          <= 1'b0;
      ref_done           <= 1'b0;
    end else begin
      if (frame_end) begin
        waiting     <= 1'b1;
        start_count <= START_WAIT;
      end else if (start) begin
        waiting <= 1'b0;
      end else if (waiting) begin
        start_count <= start_count - 4'd1;
      end

      // Read requests, two measurement bins and one reference bin a cycle
      if (start) begin
        pr_meas_en <= 1'b1;
        pr_ref_en  <= 1'b1;
      end else begin
        if (pr_meas_en) begin
          pr_meas_en   <= (pr_meas_addr != 10'd1023);
          pr_meas_addr <= pr_meas_addr + 10'd1;
        end
        if (pr_ref_en) begin
          pr_ref_en   <= (pr_ref_addr != 8'd255);
          pr_ref_addr <= pr_ref_addr + 8'd1;
        end
      end

      meas_request_stage <= {meas_request_stage[READ_DELAY-1:1], pr_meas_en};
      ref_request_stage  <= {ref_request_stage[READ_DELAY-1:1], pr_ref_en};

      if (start) begin
        meas_arrive_index <= '0;
        ref_arrive_index  <= '0;
      end else begin
        if (meas_arrive) begin
          meas_arrive_index <= meas_arrive_index + 10'd1;
        end
        if (ref_arrive) begin
          ref_arrive_index <= ref_arrive_index + 8'd1;
        end
      end

      if (frame_end) begin
        meas_done <= 1'b0;
        ref_done  <= 1'b0;
      end else begin
        if (found_last) begin
          meas_done <= 1'b1;
        end
        if (frac_done) begin
          ref_done <= 1'b1;
        end
      end

      peak_done <= finish;
      if (frame_end) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_threshold or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
    end else begin
      threshold <= cfg_threshold;
    end
  end

  // PAIR STAGE
  always_ff @(posedge clk_pair or negedge rst_n) begin
    if (!rst_n) begin
      pair_index <= '0;
      prev_even  <= '0;
      prev_odd   <= '0;
      cur_even   <= '0;
      cur_odd    <= '0;
    end else begin
      pair_index <= meas_arrive_index;
      prev_even  <= cur_even;
      prev_odd   <= cur_odd;
      cur_even   <= pr_meas_even;
      cur_odd    <= pr_meas_odd;
    end
  end

  // Local maxima at 2a-1 and 2a exclude each other, because the first needs
  // v[2a-1] >= v[2a] and the second v[2a] > v[2a-1]. Pair 0 has no bin in
  // range 1 to 2,046, and bin 2,047 is never tested.
  assign odd_max  = (pair_index != 10'd0) & (prev_odd > prev_even) & (prev_odd >= cur_even)
                  & (prev_odd >= threshold);
  assign even_max = (pair_index != 10'd0) & (cur_even > prev_odd) & (cur_even >= cur_odd)
                  & (cur_even >= threshold);

  // FOUND STAGE
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid  <= 1'b0;
      found_valid <= 1'b0;
      found_last  <= 1'b0;
    end else begin
      pair_valid  <= meas_arrive;
      found_valid <= pair_valid & (odd_max | even_max);
      found_last  <= pair_valid & (pair_index == 10'd1023);
    end
  end

  always_ff @(posedge clk_found or negedge rst_n) begin
    if (!rst_n) begin
      found_bin   <= '0;
      found_value <= '0;
    end else begin
      found_bin   <= odd_max ? {pair_index - 10'd1, 1'b1} : {pair_index, 1'b0};
      found_value <= odd_max ? prev_odd : cur_even;
    end
  end

  // CANDIDATE LIST
  // The list is sorted by value, so beats is 0 up to the insertion point and
  // 1 from there on. Equal values keep the earlier, lower bin in front.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      beats[c] = ~cand_valid[c] | (found_value > $signed(list_peak[c]));
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      next_valid[c] = cand_valid[c];
      next_bin[c]   = list_bin[c];
      next_peak[c]  = list_peak[c];
      if (beats[c]) begin
        next_valid[c] = 1'b1;
        next_bin[c]   = found_bin;
        next_peak[c]  = found_value;
      end
    end
    for (int c = 1; c < 8; c++) begin
      if (beats[c] && beats[c-1]) begin
        next_valid[c] = cand_valid[c-1];
        next_bin[c]   = list_bin[c-1];
        next_peak[c]  = list_peak[c-1];
      end
    end
  end

  always_ff @(posedge clk_list or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= '0;
      for (int c = 0; c < 8; c++) begin
        list_bin[c]  <= '0;
        list_peak[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 8; c++) begin
        cand_valid[c] <= ~start & next_valid[c];
        list_bin[c]   <= start ? 11'd0 : next_bin[c];
        list_peak[c]  <= start ? 32'd0 : next_peak[c];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      cand_bin[11*c +: 11]  = list_bin[c];
      cand_peak[32*c +: 32] = list_peak[c];
    end
  end

  // REFERENCE PULSE
  always_ff @(posedge clk_ref_in or negedge rst_n) begin
    if (!rst_n) begin
      ref_sample_index <= '0;
      ref_cur          <= '0;
      ref_prev         <= '0;
    end else begin
      ref_sample_index <= ref_arrive_index;
      ref_cur          <= pr_ref_data;
      ref_prev         <= ref_cur;
    end
  end

  // Only a strictly larger value moves r, so r is the lowest bin of the
  // largest value. The bin after a new maximum gives y_plus.
  always_ff @(posedge clk_ref_peak or negedge rst_n) begin
    if (!rst_n) begin
      ref_max      <= '0;
      ref_peak_bin <= '0;
      ref_minus    <= '0;
      ref_plus     <= '0;
    end else if (ref_sample_index == 8'd0 || ref_cur > ref_max) begin
      ref_max      <= ref_cur;
      ref_peak_bin <= ref_sample_index;
      ref_minus    <= ref_prev;
    end else if (plus_pending) begin
      ref_plus <= ref_cur;
    end
  end

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      ref_sample_valid <= 1'b0;
      plus_pending     <= 1'b0;
      frac_start       <= 1'b0;
    end else begin
      ref_sample_valid <= ref_arrive;
      if (ref_sample_valid) begin
        plus_pending <= (ref_sample_index == 8'd0) | (ref_cur > ref_max);
      end
      frac_start <= ref_sample_valid & (ref_sample_index == 8'd255);
    end
  end

  edm_frac_div #(.GROUP(GROUP)) u_frac_div (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .start      (frac_start),
    .force_zero ((ref_peak_bin == 8'd0) | (ref_peak_bin == 8'd255)),
    .y_minus    (ref_minus),
    .y_zero     (ref_max),
    .y_plus     (ref_plus),
    .busy       (),
    .done       (frac_done),
    .frac       (frac)
  );

  always_ff @(posedge clk_pos or negedge rst_n) begin
    if (!rst_n) begin
      ref_pos <= '0;
    end else begin
      ref_pos <= {2'b00, ref_peak_bin, 6'd0} + {{9{frac[6]}}, frac};
    end
  end

endmodule
