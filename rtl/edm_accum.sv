// Ping-pong bin buffers with the shot accumulation and their read ports.
module edm_accum #(
  parameter int GROUP = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  shift_slot,

  input  logic        meas_valid,
  input  logic        meas_first,
  input  logic [10:0] meas_bin,
  input  logic [12:0] meas_sample,
  input  logic        ref_valid,
  input  logic        ref_first,
  input  logic [7:0]  ref_bin,
  input  logic [12:0] ref_sample,
  input  logic        fill_buf,

  input  logic        proc_buf,
  input  logic        pr_meas_en,
  input  logic [9:0]  pr_meas_addr,
  output logic [31:0] pr_meas_even,
  output logic [31:0] pr_meas_odd,
  input  logic        pr_ref_en,
  input  logic [7:0]  pr_ref_addr,
  output logic [31:0] pr_ref_data,

  input  logic        rb_req,
  input  logic [12:0] rb_addr,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,

  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [9:0]  bist_addr,
  input  logic        bist_bg,
  output logic [3:0]  bist_fail_meas,
  output logic [1:0]  bist_fail_ref
);

  // Measurement macro m holds buffer m[1], bins of parity m[0]:
  // 0 u_meas_b0_lo, 1 u_meas_b0_hi, 2 u_meas_b1_lo, 3 u_meas_b1_hi.
  localparam int DEPTH = 3;       // request to registered read data

  logic        clk_ctrl;
  logic        clk_meas_pipe;
  logic        clk_ref_pipe;
  logic        clk_pr_meas;
  logic        clk_pr_ref;
  logic        clk_ring;

  logic [3:0]  meas_accum_hit;
  logic [3:0]  meas_proc_hit;
  logic [3:0]  meas_ring_hit;
  logic [3:0]  meas_rd_en;
  logic [9:0]  meas_rd_addr [4];
  logic [31:0] meas_rd_data [4];
  logic [3:0]  meas_wr_en;
  logic [31:0] meas_term;
  logic [31:0] meas_sum;

  logic [1:0]  ref_accum_hit;
  logic [1:0]  ref_proc_hit;
  logic [1:0]  ref_ring_hit;
  logic [1:0]  ref_rd_en;
  logic [7:0]  ref_rd_addr [2];
  logic [31:0] ref_rd_data [2];
  logic [1:0]  ref_wr_en;
  logic [31:0] ref_term;
  logic [31:0] ref_sum;

  // Accumulation pipelines, stage DEPTH+1 holds the read value
  logic        meas_stage_valid [1:DEPTH+1];
  logic        meas_stage_first [1:DEPTH+1];
  logic [1:0]  meas_stage_macro [1:DEPTH+1];
  logic [9:0]  meas_stage_addr  [1:DEPTH+1];
  logic [12:0] meas_stage_sample [1:DEPTH+1];
  logic [31:0] meas_read_value;
  logic        meas_pipe_active;

  logic        ref_stage_valid [1:DEPTH+1];
  logic        ref_stage_first [1:DEPTH+1];
  logic        ref_stage_buf   [1:DEPTH+1];
  logic [7:0]  ref_stage_addr  [1:DEPTH+1];
  logic [12:0] ref_stage_sample [1:DEPTH+1];
  logic [31:0] ref_read_value;
  logic        ref_pipe_active;

  // Processing and ring read tracking
  logic [DEPTH:1] pr_meas_stage;
  logic [DEPTH:1] pr_meas_stage_buf;
  logic [DEPTH:1] pr_ref_stage;
  logic [DEPTH:1] pr_ref_stage_buf;

  logic           ring_issue;
  logic           ring_busy;
  logic [DEPTH:1] ring_stage;
  logic           ring_is_ref;
  logic [1:0]     ring_macro;   // measurement macro, or reference buffer in bit 1

  // CLOCK GATES
  always_comb begin
    meas_pipe_active = meas_valid;
    ref_pipe_active  = ref_valid;
    for (int s = 1; s <= DEPTH + 1; s++) begin
      meas_pipe_active = meas_pipe_active | meas_stage_valid[s];
      ref_pipe_active  = ref_pipe_active | ref_stage_valid[s];
    end
  end

  edm_clock_gate #(.GROUP(GROUP)) u_gate_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_ctrl)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_meas_pipe (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (meas_pipe_active),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_meas_pipe)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_ref_pipe (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (ref_pipe_active),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_ref_pipe)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_pr_meas (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (pr_meas_stage[DEPTH]),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_pr_meas)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_pr_ref (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (pr_ref_stage[DEPTH]),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_pr_ref)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_ring (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (ring_stage[DEPTH]),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_ring)
  );

  // PORT A REQUESTS
  // Accumulation, processing and ring reads never address one macro in the
  // same cycle, so the order below only picks the address.
  assign ring_issue = rb_req & ~ring_busy;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      meas_accum_hit[m] = meas_valid & ~meas_first & ({fill_buf, meas_bin[0]} == 2'(m));
      meas_proc_hit[m]  = pr_meas_en & (proc_buf == m[1]);
      meas_ring_hit[m]  = ring_issue & ~rb_addr[12] & ({rb_addr[11], rb_addr[0]} == 2'(m));

      meas_rd_en[m] = meas_accum_hit[m] | meas_proc_hit[m] | meas_ring_hit[m];
      if (meas_accum_hit[m]) begin
        meas_rd_addr[m] = meas_bin[10:1];
      end else if (meas_proc_hit[m]) begin
        meas_rd_addr[m] = pr_meas_addr;
      end else begin
        meas_rd_addr[m] = rb_addr[10:1];
      end
    end

    for (int b = 0; b < 2; b++) begin
      ref_accum_hit[b] = ref_valid & ~ref_first & (fill_buf == b[0]);
      ref_proc_hit[b]  = pr_ref_en & (proc_buf == b[0]);
      ref_ring_hit[b]  = ring_issue & rb_addr[12] & (rb_addr[8] == b[0]);

      ref_rd_en[b] = ref_accum_hit[b] | ref_proc_hit[b] | ref_ring_hit[b];
      if (ref_accum_hit[b]) begin
        ref_rd_addr[b] = ref_bin;
      end else if (ref_proc_hit[b]) begin
        ref_rd_addr[b] = pr_ref_addr;
      end else begin
        ref_rd_addr[b] = rb_addr[7:0];
      end
    end
  end

  // MEASUREMENT ACCUMULATION
  // A bin is read in stage 0 and its sum written from stage DEPTH+1, four
  // macro cycles later. The next read of that bin is a whole shot away.
  always_ff @(posedge clk_meas_pipe or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= DEPTH + 1; s++) begin
        meas_stage_valid[s]  <= 1'b0;
        meas_stage_first[s]  <= 1'b0;
        meas_stage_macro[s]  <= '0;
        meas_stage_addr[s]   <= '0;
        meas_stage_sample[s] <= '0;
      end
      meas_read_value <= '0;
    end else begin
      meas_stage_valid[1]  <= meas_valid;
      meas_stage_first[1]  <= meas_first;
      meas_stage_macro[1]  <= {fill_buf, meas_bin[0]};
      meas_stage_addr[1]   <= meas_bin[10:1];
      meas_stage_sample[1] <= meas_sample;
      for (int s = 2; s <= DEPTH + 1; s++) begin
        meas_stage_valid[s]  <= meas_stage_valid[s-1];
        meas_stage_first[s]  <= meas_stage_first[s-1];
        meas_stage_macro[s]  <= meas_stage_macro[s-1];
        meas_stage_addr[s]   <= meas_stage_addr[s-1];
        meas_stage_sample[s] <= meas_stage_sample[s-1];
      end
      meas_read_value <= meas_rd_data[meas_stage_macro[DEPTH]];
    end
  end

  assign meas_term = {{19{meas_stage_sample[DEPTH+1][12]}}, meas_stage_sample[DEPTH+1]};
  assign meas_sum  = meas_stage_first[DEPTH+1] ? meas_term : meas_read_value + meas_term;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      meas_wr_en[m] = meas_stage_valid[DEPTH+1] & (meas_stage_macro[DEPTH+1] == 2'(m));
    end
  end

  // REFERENCE ACCUMULATION
  always_ff @(posedge clk_ref_pipe or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= DEPTH + 1; s++) begin
        ref_stage_valid[s]  <= 1'b0;
        ref_stage_first[s]  <= 1'b0;
        ref_stage_buf[s]    <= 1'b0;
        ref_stage_addr[s]   <= '0;
        ref_stage_sample[s] <= '0;
      end
      ref_read_value <= '0;
    end else begin
      ref_stage_valid[1]  <= ref_valid;
      ref_stage_first[1]  <= ref_first;
      ref_stage_buf[1]    <= fill_buf;
      ref_stage_addr[1]   <= ref_bin;
      ref_stage_sample[1] <= ref_sample;
      for (int s = 2; s <= DEPTH + 1; s++) begin
        ref_stage_valid[s]  <= ref_stage_valid[s-1];
        ref_stage_first[s]  <= ref_stage_first[s-1];
        ref_stage_buf[s]    <= ref_stage_buf[s-1];
        ref_stage_addr[s]   <= ref_stage_addr[s-1];
        ref_stage_sample[s] <= ref_stage_sample[s-1];
      end
      ref_read_value <= ref_rd_data[ref_stage_buf[DEPTH]];
    end
  end

  assign ref_term = {{19{ref_stage_sample[DEPTH+1][12]}}, ref_stage_sample[DEPTH+1]};
  assign ref_sum  = ref_stage_first[DEPTH+1] ? ref_term : ref_read_value + ref_term;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ref_wr_en[b] = ref_stage_valid[DEPTH+1] & (ref_stage_buf[DEPTH+1] == b[0]);
    end
  end

  // READ TRACKING
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      pr_meas_stage     <= '0;
      pr_meas_stage_buf <= '0;
      pr_ref_stage      <= '0;
      pr_ref_stage_buf  <= '0;
      ring_busy         <= 1'b0;
      ring_stage        <= '0;
      ring_is_ref       <= 1'b0;
      ring_macro        <= '0;
      rb_ack            <= 1'b0;
    end else begin
      pr_meas_stage     <= {pr_meas_stage[DEPTH-1:1], pr_meas_en};
      pr_meas_stage_buf <= {pr_meas_stage_buf[DEPTH-1:1], proc_buf};
      pr_ref_stage      <= {pr_ref_stage[DEPTH-1:1], pr_ref_en};
      pr_ref_stage_buf  <= {pr_ref_stage_buf[DEPTH-1:1], proc_buf};

      // Ring reads: busy from the request until the cycle of rb_ack
      ring_stage <= {ring_stage[DEPTH-1:1], ring_issue};
      rb_ack     <= ring_stage[DEPTH];
      if (ring_issue) begin
        ring_busy   <= 1'b1;
        ring_is_ref <= rb_addr[12];
        ring_macro  <= rb_addr[12] ? {rb_addr[8], 1'b0} : {rb_addr[11], rb_addr[0]};
      end else if (rb_ack) begin
        ring_busy <= 1'b0;
      end
    end
  end

  // READ RESULTS
  always_ff @(posedge clk_pr_meas or negedge rst_n) begin
    if (!rst_n) begin
      pr_meas_even <= '0;
      pr_meas_odd  <= '0;
    end else begin
      pr_meas_even <= meas_rd_data[{pr_meas_stage_buf[DEPTH], 1'b0}];
      pr_meas_odd  <= meas_rd_data[{pr_meas_stage_buf[DEPTH], 1'b1}];
    end
  end

  always_ff @(posedge clk_pr_ref or negedge rst_n) begin
    if (!rst_n) begin
      pr_ref_data <= '0;
    end else begin
      pr_ref_data <= ref_rd_data[pr_ref_stage_buf[DEPTH]];
    end
  end

  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      rb_rdata <= '0;
    end else begin
      rb_rdata <= ring_is_ref ? ref_rd_data[ring_macro[1]] : meas_rd_data[ring_macro];
    end
  end

  // MEASUREMENT BUFFERS
  edm_sram_meas #(.GROUP(GROUP)) u_meas_b0_lo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .rd_en      (meas_rd_en[0]),
    .rd_addr    (meas_rd_addr[0]),
    .rd_data    (meas_rd_data[0]),
    .wr_en      (meas_wr_en[0]),
    .wr_addr    (meas_stage_addr[DEPTH+1]),
    .wr_data    (meas_sum),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_fail  (bist_fail_meas[0])
  );

  edm_sram_meas #(.GROUP(GROUP)) u_meas_b0_hi (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .rd_en      (meas_rd_en[1]),
    .rd_addr    (meas_rd_addr[1]),
    .rd_data    (meas_rd_data[1]),
    .wr_en      (meas_wr_en[1]),
    .wr_addr    (meas_stage_addr[DEPTH+1]),
    .wr_data    (meas_sum),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_fail  (bist_fail_meas[1])
  );

  edm_sram_meas #(.GROUP(GROUP)) u_meas_b1_lo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .rd_en      (meas_rd_en[2]),
    .rd_addr    (meas_rd_addr[2]),
    .rd_data    (meas_rd_data[2]),
    .wr_en      (meas_wr_en[2]),
    .wr_addr    (meas_stage_addr[DEPTH+1]),
    .wr_data    (meas_sum),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_fail  (bist_fail_meas[2])
  );

  edm_sram_meas #(.GROUP(GROUP)) u_meas_b1_hi (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .rd_en      (meas_rd_en[3]),
    .rd_addr    (meas_rd_addr[3]),
    .rd_data    (meas_rd_data[3]),
    .wr_en      (meas_wr_en[3]),
    .wr_addr    (meas_stage_addr[DEPTH+1]),
    .wr_data    (meas_sum),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_fail  (bist_fail_meas[3])
  );

  // REFERENCE BUFFERS
  edm_sram_ref #(.GROUP(GROUP)) u_ref_b0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .rd_en      (ref_rd_en[0]),
    .rd_addr    (ref_rd_addr[0]),
    .rd_data    (ref_rd_data[0]),
    .wr_en      (ref_wr_en[0]),
    .wr_addr    (ref_stage_addr[DEPTH+1]),
    .wr_data    (ref_sum),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_fail  (bist_fail_ref[0])
  );

  edm_sram_ref #(.GROUP(GROUP)) u_ref_b1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .rd_en      (ref_rd_en[1]),
    .rd_addr    (ref_rd_addr[1]),
    .rd_data    (ref_rd_data[1]),
    .wr_en      (ref_wr_en[1]),
    .wr_addr    (ref_stage_addr[DEPTH+1]),
    .wr_data    (ref_sum),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_fail  (bist_fail_ref[1])
  );

endmodule
