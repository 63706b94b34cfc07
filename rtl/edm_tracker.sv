// Candidate ranges and the sixteen alpha-beta track slots.
module edm_tracker #(
  parameter int GROUP = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       shift_slot,

  input  logic             fit_done,
  input  logic [7:0]       res_valid,
  input  logic [8*2-1:0]   res_class,
  input  logic [8*6-1:0]   res_lag,
  input  logic [8*7-1:0]   res_frac,
  input  logic [8*11-1:0]  cand_bin,
  input  logic [15:0]      ref_pos,
  input  logic [15:0]      frame_meas_delay,
  input  logic [15:0]      frame_ref_delay,
  input  logic [15:0]      cfg_gate,
  input  logic [7:0]       cfg_alpha,
  input  logic [7:0]       cfg_beta,
  input  logic             track_clear,

  output logic             track_done,
  output logic [15:0]      trk_valid,
  output logic [16*4-1:0]  trk_score,
  output logic [16*32-1:0] trk_range,
  output logic [16*16-1:0] trk_rate,
  output logic [8*32-1:0]  cand_range,
  output logic             busy
);

  typedef enum logic [3:0] {
    IDLE,
    RANGE,
    LOAD,
    PREDICT,
    SCAN,
    DRAIN,
    DECIDE,
    MULTIPLY_ALPHA,
    MULTIPLY_BETA,
    WRITE_HIT,
    BIRTH
  } state_t;

  logic        clk_ctrl;
  logic        clk_config;
  logic        clk_work;
  logic [7:0]  clk_cand;
  logic [15:0] clk_slot;

  state_t      state;
  logic [2:0]  item;               // candidate or measurement index
  logic [3:0]  slot;
  logic        start;
  logic        clear_pending;
  logic        clear_now;
  logic [7:0]  taken;
  logic [7:0]  measurement;        // valid candidate of class 0 or 1

  // Frame settings
  logic [15:0]        gate;
  logic [7:0]         alpha;
  logic [7:0]         beta;
  logic signed [16:0] delay_offset;  // Dm - Dr

  // Range pipeline
  logic               range_stage_valid;
  logic [2:0]         range_stage_item;
  logic               range_stage_keep;
  logic signed [17:0] range_stage_bins;
  logic signed [16:0] range_stage_frac;
  logic signed [31:0] range_sum;
  logic signed [31:0] cand_range_q [8];

  // Slot bank
  logic               slot_valid [16];
  logic signed [31:0] slot_range [16];
  logic signed [15:0] slot_rate  [16];
  logic [3:0]         slot_score [16];

  logic [15:0]        slot_write;
  logic               write_valid;
  logic signed [31:0] write_range;
  logic signed [15:0] write_rate;
  logic [3:0]         write_score;

  // Current slot and prediction
  logic signed [31:0] current_range;
  logic signed [15:0] current_rate;
  logic [3:0]         current_score;
  logic signed [32:0] prediction;

  // Nearest measurement search
  logic               scan1_valid;
  logic [2:0]         scan1_item;
  logic signed [31:0] scan1_range;
  logic               scan2_valid;
  logic [2:0]         scan2_item;
  logic signed [33:0] scan2_diff;
  logic               scan3_valid;
  logic [2:0]         scan3_item;
  logic [33:0]        scan3_distance;
  logic signed [17:0] scan3_residual;
  logic               best_found;
  logic [2:0]         best_item;
  logic [33:0]        best_distance;
  logic signed [17:0] best_residual;
  logic               hit;

  // Update arithmetic
  logic signed [8:0]  gain;
  logic signed [18:0] product_scaled;  // gain * residual >>> 8
  logic signed [31:0] hit_range;
  logic signed [19:0] rate_sum;
  logic signed [15:0] rate_saturated;
  logic [3:0]         miss_score;

  // Birth
  logic               free_found;
  logic [3:0]         free_slot;

  // CLOCK GATES
  edm_clock_gate #(.GROUP(GROUP)) u_gate_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_ctrl)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_config (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (start),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_config)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_work (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (busy),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_work)
  );

  for (genvar c = 0; c < 8; c++) begin : gen_cand_gate
    edm_clock_gate #(.GROUP(GROUP)) u_gate_cand (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (range_stage_valid & (range_stage_item == 3'(c))),
      .scan_en    (scan_en),
      .shift_slot (shift_slot),
      .gated_clk  (clk_cand[c])
    );
  end

  for (genvar s = 0; s < 16; s++) begin : gen_slot_gate
    edm_clock_gate #(.GROUP(GROUP)) u_gate_slot (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (slot_write[s]),
      .scan_en    (scan_en),
      .shift_slot (shift_slot),
      .gated_clk  (clk_slot[s])
    );
  end

  // SEQUENCE
  assign start = (state == IDLE) & fit_done;
  assign busy  = (state != IDLE);

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      measurement[m] = res_valid[m] & ~res_class[2*m+1];
    end
  end

  // A clear written in the start cycle still applies to this update.
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      item          <= '0;
      slot          <= '0;
      clear_pending <= 1'b0;
      clear_now     <= 1'b0;
      taken         <= '0;
      track_done    <= 1'b0;
    end else begin
      track_done <= 1'b0;

      if (start) begin
        clear_pending <= 1'b0;
        clear_now     <= clear_pending | track_clear;
      end else if (track_clear) begin
        clear_pending <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (fit_done) begin
            state <= RANGE;
            item  <= '0;
            taken <= '0;
          end
        end

        RANGE: begin
          item <= item + 3'd1;
          if (item == 3'd7) begin
            state <= LOAD;
            slot  <= '0;
          end
        end

        LOAD: begin
          if (slot_valid[slot]) begin
            state <= PREDICT;
          end else if (slot == 4'd15) begin
            state <= BIRTH;
            item  <= '0;
          end else begin
            slot <= slot + 4'd1;
          end
        end

        PREDICT: begin
          state <= SCAN;
          item  <= '0;
        end

        SCAN: begin
          item <= item + 3'd1;
          if (item == 3'd7) begin
            state <= DRAIN;
          end
        end

        // Three cycles for the search pipeline to empty
        DRAIN: begin
          item <= item + 3'd1;
          if (item == 3'd2) begin
            state <= DECIDE;
          end
        end

        DECIDE: begin
          if (hit) begin
            state            <= MULTIPLY_ALPHA;
            taken[best_item] <= 1'b1;
          end else if (slot == 4'd15) begin
            state <= BIRTH;
            item  <= '0;
          end else begin
            state <= LOAD;
            slot  <= slot + 4'd1;
          end
        end

        MULTIPLY_ALPHA: begin
          state <= MULTIPLY_BETA;
        end

        MULTIPLY_BETA: begin
          state <= WRITE_HIT;
        end

        WRITE_HIT: begin
          if (slot == 4'd15) begin
            state <= BIRTH;
            item  <= '0;
          end else begin
            state <= LOAD;
            slot  <= slot + 4'd1;
          end
        end

        // BIRTH
        default: begin
          item <= item + 3'd1;
          if (item == 3'd7) begin
            state      <= IDLE;
            track_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // FRAME SETTINGS
  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      gate         <= '0;
      alpha        <= '0;
      beta         <= '0;
      delay_offset <= '0;
    end else begin
      gate         <= cfg_gate;
      alpha        <= cfg_alpha;
      beta         <= cfg_beta;
      delay_offset <= $signed({1'b0, frame_meas_delay}) - $signed({1'b0, frame_ref_delay});
    end
  end

  // CANDIDATE RANGES
  // range = 64 (Dm - Dr + p + b) + f - ref_pos, and 0 for an invalid candidate
  always_ff @(posedge clk_work or negedge rst_n) begin
    if (!rst_n) begin
      range_stage_valid <= 1'b0;
      range_stage_item  <= '0;
      range_stage_keep  <= 1'b0;
      range_stage_bins  <= '0;
      range_stage_frac  <= '0;
    end else begin
      range_stage_valid <= (state == RANGE);
      range_stage_item  <= item;
      range_stage_keep  <= res_valid[item];
      range_stage_bins  <= 18'(delay_offset)
                         + $signed({7'd0, cand_bin[11*item +: 11]})
                         + 18'($signed(res_lag[6*item +: 6]));
      range_stage_frac  <= 17'($signed(res_frac[7*item +: 7])) - 17'($signed(ref_pos));
    end
  end

  assign range_sum = {{8{range_stage_bins[17]}}, range_stage_bins, 6'd0}
                   + 32'(range_stage_frac);

  for (genvar c = 0; c < 8; c++) begin : gen_cand_range
    logic signed [31:0] range_q;

    always_ff @(posedge clk_cand[c] or negedge rst_n) begin
      if (!rst_n) begin
        range_q <= '0;
      end else begin
        range_q <= range_stage_keep ? range_sum : 32'sd0;
      end
    end

    assign cand_range_q[c]        = range_q;
    assign cand_range[32*c +: 32] = range_q;
  end

  // CURRENT SLOT AND PREDICTION
  always_ff @(posedge clk_work or negedge rst_n) begin
    if (!rst_n) begin
      current_range <= '0;
      current_rate  <= '0;
      current_score <= '0;
      prediction    <= '0;
    end else begin
      if (state == LOAD) begin
        current_range <= slot_range[slot];
        current_rate  <= slot_rate[slot];
        current_score <= slot_score[slot];
      end
      if (state == PREDICT) begin
        prediction <= 33'(current_range) + 33'(current_rate);
      end
    end
  end

  // NEAREST MEASUREMENT
  // Items pass one a cycle in order, and only a strictly smaller distance
  // replaces the best, so the lower index wins a tie.
  always_ff @(posedge clk_work or negedge rst_n) begin
    if (!rst_n) begin
      scan1_valid    <= 1'b0;
      scan1_item     <= '0;
      scan1_range    <= '0;
      scan2_valid    <= 1'b0;
      scan2_item     <= '0;
      scan2_diff     <= '0;
      scan3_valid    <= 1'b0;
      scan3_item     <= '0;
      scan3_distance <= '0;
      scan3_residual <= '0;
      best_found     <= 1'b0;
      best_item      <= '0;
      best_distance  <= '0;
      best_residual  <= '0;
    end else begin
      scan1_valid <= (state == SCAN) & measurement[item] & ~taken[item];
      scan1_item  <= item;
      scan1_range <= cand_range_q[item];

      scan2_valid <= scan1_valid;
      scan2_item  <= scan1_item;
      scan2_diff  <= 34'(scan1_range) - 34'(prediction);

      scan3_valid    <= scan2_valid;
      scan3_item     <= scan2_item;
      scan3_distance <= scan2_diff[33] ? 34'(-scan2_diff) : scan2_diff;
      scan3_residual <= scan2_diff[17:0];

      if (state == PREDICT) begin
        best_found <= 1'b0;
      end else if (scan3_valid && (!best_found || scan3_distance < best_distance)) begin
        best_found    <= 1'b1;
        best_item     <= scan3_item;
        best_distance <= scan3_distance;
        best_residual <= scan3_residual;
      end
    end
  end

  // The gate is at most 65,535, so a taken residual fits in 18 bits.
  assign hit = best_found & (best_distance <= 34'(gate));

  // ALPHA-BETA UPDATE
  // One multiplier serves both gains, alpha first.
  // The range is cut to 32 bits, so the prediction's top bit drops out.
  always_ff @(posedge clk_work or negedge rst_n) begin
    if (!rst_n) begin
      gain           <= '0;
      product_scaled <= '0;
      hit_range      <= '0;
    end else begin
      gain <= $signed({1'b0, (state == DECIDE) ? alpha : beta});
      if (state == MULTIPLY_ALPHA || state == MULTIPLY_BETA) begin
        product_scaled <= 19'((27'(gain) * 27'(best_residual)) >>> 8);
      end
      if (state == MULTIPLY_BETA) begin
        hit_range <= prediction[31:0] + 32'(product_scaled);
      end
    end
  end

  assign rate_sum = 20'(current_rate) + 20'(product_scaled);

  always_comb begin
    if (rate_sum > 20'sd32767) begin
      rate_saturated = 16'sh7fff;
    end else if (rate_sum < -20'sd32768) begin
      rate_saturated = 16'sh8000;
    end else begin
      rate_saturated = rate_sum[15:0];
    end
  end

  assign miss_score = (current_score > 4'd2) ? current_score - 4'd2 : 4'd0;

  // LOWEST FREE SLOT
  always_comb begin
    free_found = 1'b0;
    free_slot  = '0;
    for (int s = 15; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        free_found = 1'b1;
        free_slot  = 4'(s);
      end
    end
  end

  // SLOT WRITE
  always_comb begin
    slot_write  = '0;
    write_valid = 1'b0;
    write_range = '0;
    write_rate  = '0;
    write_score = '0;

    case (state)
      RANGE: begin
        if (item == 3'd0 && clear_now) begin
          slot_write = '1;
        end
      end

      // A miss that brings the score to 0 frees the slot with every field 0.
      DECIDE: begin
        if (!hit) begin
          slot_write[slot] = 1'b1;
          if (miss_score != 4'd0) begin
            write_valid = 1'b1;
            write_range = prediction[31:0];
            write_rate  = current_rate;
            write_score = miss_score;
          end
        end
      end

      WRITE_HIT: begin
        slot_write[slot] = 1'b1;
        write_valid      = 1'b1;
        write_range      = hit_range;
        write_rate       = rate_saturated;
        write_score      = (current_score == 4'd15) ? 4'd15 : current_score + 4'd1;
      end

      BIRTH: begin
        if (measurement[item] && !taken[item] && free_found) begin
          slot_write[free_slot] = 1'b1;
          write_valid           = 1'b1;
          write_range           = cand_range_q[item];
          write_score           = 4'd2;
        end
      end

      default: begin
      end
    endcase
  end

  // SLOT BANK
  for (genvar s = 0; s < 16; s++) begin : gen_slot
    logic               valid_q;
    logic signed [31:0] range_q;
    logic signed [15:0] rate_q;
    logic [3:0]         score_q;

    always_ff @(posedge clk_slot[s] or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        range_q <= '0;
        rate_q  <= '0;
        score_q <= '0;
      end else begin
        valid_q <= write_valid;
        range_q <= write_range;
        rate_q  <= write_rate;
        score_q <= write_score;
      end
    end

    assign slot_valid[s]         = valid_q;
    assign slot_range[s]         = range_q;
    assign slot_rate[s]          = rate_q;
    assign slot_score[s]         = score_q;
    assign trk_valid[s]          = valid_q;
    assign trk_score[4*s +: 4]   = score_q;
    assign trk_range[32*s +: 32] = range_q;
    assign trk_rate[16*s +: 16]  = rate_q;
  end

endmodule
