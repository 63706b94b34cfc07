// Template correlator with its fit sequence, lanes, best lag, class and interpolation.
module edm_corr #(
  parameter int GROUP = 0,
  parameter int GROUP_LANE = 0,
  parameter int LANES = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      shift_slot,

  input  logic            frame_end,
  input  logic [7:0]      cand_valid,
  input  logic [8*11-1:0] cand_bin,
  input  logic [8*32-1:0] cand_peak,

  output logic            pr_meas_en,
  output logic [9:0]      pr_meas_addr,
  input  logic [31:0]     pr_meas_even,
  input  logic [31:0]     pr_meas_odd,

  output logic            fit_done,
  output logic [7:0]      res_valid,
  output logic [8*2-1:0]  res_class,
  output logic [8*5-1:0]  res_exp,
  output logic [8*6-1:0]  res_lag,
  output logic [8*7-1:0]  res_frac,
  output logic [8*32-1:0] res_score,
  output logic [15:0]     fit_cycles,
  output logic            busy,

  input  logic            tmpl_req,
  input  logic            tmpl_we,
  input  logic [7:0]      tmpl_addr,
  input  logic [15:0]     tmpl_wdata,
  output logic            tmpl_ack,
  output logic [15:0]     tmpl_rdata,
  input  logic            cmem_req,
  input  logic [9:0]      cmem_addr,
  output logic            cmem_ack,
  output logic [31:0]     cmem_rdata,

  input  logic            bist_en,
  input  logic            bist_we,
  input  logic            bist_re,
  input  logic [9:0]      bist_addr,
  input  logic            bist_bg,
  output logic            bist_fail_template,
  output logic            bist_fail_corr
);

  localparam int PASSES      = (32 + LANES - 1) / LANES;
  localparam int FIT_PASSES  = 24 * PASSES;
  localparam int LANES_EVEN  = LANES + (LANES % 2);
  localparam int LANE_GROUPS = (LANES + 3) / 4;

  // Schedule, in cycles counted from frame_end (cycle F+1 is count 0)
  localparam int FIT_START    = 1087;                                 // cycle F+1088
  localparam int PREP_CYCLES  = 24;                                   // fit start to the first tap read
  localparam int STREAM_LEAD  = 12;                                   // stream start to its first shift
  localparam int FIRST_STREAM = FIT_START + PREP_CYCLES + 4 - LANES_EVEN - STREAM_LEAD;
  localparam int MAIN_SLOT    = 65 + 4 - STREAM_LEAD;                 // slot of the next pass's main stream

  localparam logic signed [12:0] BIN_LEAD = 13'sd47;   // window start below the candidate bin

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    RUN,
    DRAIN
  } state_t;

  logic clk_ctrl;
  logic clk_result;
  logic clk_input;
  logic clk_group;
  logic clk_tap;

  // SEQUENCER
  state_t      state;
  logic [11:0] timer;
  logic [6:0]  slot;
  logic [9:0]  pass_count;
  logic [15:0] fit_count;                 // pass schedule cycles of the frame in progress
  logic [3:0]  read_pass;
  logic [1:0]  read_template;
  logic        fit_start;
  logic        first_main;
  logic        first_preload;
  logic        tap_read;
  logic        pass_last;

  // Pass iterator, one pass ahead of the streams
  logic              iter_end;
  logic [2:0]        iter_candidate;
  logic [1:0]        iter_template;
  logic [3:0]        iter_pass;
  logic signed [12:0] iter_base;
  logic [4:0]        iter_exponent;
  logic              iter_zero;
  logic              iter_advance;
  logic              iter_next_candidate;
  logic [2:0]        next_candidate;
  logic [10:0]       next_bin;
  logic [4:0]        next_exponent;

  // Streams
  logic              main_start;
  logic signed [12:0] main_bin;
  logic [6:0]        main_count;
  logic              preload_start;
  logic              main_rd_valid;
  logic              main_rd_en;
  logic [9:0]        main_rd_addr;
  logic              main_rd_zero;
  logic [4:0]        main_rd_exponent;
  logic              preload_rd_valid;
  logic              preload_rd_en;
  logic [9:0]        preload_rd_addr;
  logic              preload_rd_zero;
  logic [4:0]        preload_rd_exponent;
  logic              main_valid;
  logic signed [9:0] main_sample;
  logic              preload_valid;
  logic signed [9:0] preload_sample;

  // Read tags, from the port request to the scaled pair
  logic [6:0]        tag_valid;
  logic [6:0]        tag_preload;
  logic [5:0]        tag_zero;
  logic [4:0]        tag_exponent [6];
  logic signed [31:0] input_even;
  logic signed [31:0] input_odd;
  logic signed [9:0] scaled_even;
  logic signed [9:0] scaled_odd;

  // Lane control
  logic [4:1]        tap_stage;
  logic [4:1]        first_stage;
  logic [5:1]        idle_stage;
  logic signed [15:0] group_tap [LANE_GROUPS];
  logic [LANE_GROUPS-1:0] group_multiply;
  logic [LANE_GROUPS-1:0] group_accumulate;
  logic [LANE_GROUPS-1:0] group_first;
  logic [LANE_GROUPS-1:0] group_capture;
  logic [LANE_GROUPS-1:0] group_load;
  logic [LANE_GROUPS-1:0] group_shift;
  logic [LANE_GROUPS-1:0] group_preload_shift;
  logic [LANE_GROUPS-1:0] group_unload;
  logic signed [9:0] head_sample;
  logic signed [9:0] head_preload;
  logic signed [9:0] sample_chain  [LANES+1];
  logic signed [9:0] preload_chain [LANES+1];
  logic [31:0]       result_chain  [LANES+1];

  // Writer
  logic [3:0]        burst_left;
  logic [4:0]        write_index;
  logic              fit_full;
  logic [9:0]        write_addr;
  logic              write_now;

  // Memory access
  logic              template_free;
  logic              tmpl_accept;
  logic              tmpl_pending;
  logic [4:1]        tmpl_stage;
  logic              cmem_accept;
  logic              cmem_pending;
  logic [4:1]        cmem_stage;
  logic              template_en;
  logic              template_we;
  logic [7:0]        template_addr;
  logic [15:0]       template_rdata;
  logic              corr_en;
  logic              corr_we;
  logic [9:0]        corr_addr;
  logic [31:0]       corr_rdata;

  // Results
  logic              pick_valid;
  logic [2:0]        pick_candidate;
  logic [1:0]        pick_class;
  logic signed [5:0] pick_lag;
  logic [4:0]        pick_index;
  logic signed [31:0] pick_score;
  logic              pick_edge;
  logic [4:0]        pick_fit;
  logic              minus_wanted;
  logic              plus_wanted;
  logic              readback_now;
  logic [9:0]        readback_addr;
  logic [3:1]        minus_stage;
  logic [3:1]        plus_stage;
  logic [31:0]       value_minus;
  logic              frac_start;
  logic              frac_done;
  logic [6:0]        frac;
  logic              result_write;

  function automatic logic [4:0] exponent_of(input logic [31:0] peak);
    logic [4:0] exponent;
    exponent = 5'd0;
    if (!peak[31]) begin
      for (int b = 9; b <= 30; b++) begin
        if (peak[b]) begin
          exponent = 5'(b - 8);
        end
      end
    end
    return exponent;
  endfunction

  // CLOCK GATES
  edm_clock_gate #(.GROUP(GROUP)) u_gate_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_ctrl)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_result (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (result_write | fit_start | iter_advance | minus_stage[3]),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_result)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (tag_valid[4]),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_input)
  );

  // SEQUENCER
  assign fit_start     = (state == PREPARE) & (timer == 12'(FIT_START));
  assign first_main    = (state == PREPARE) & (timer == 12'(FIRST_STREAM));
  assign first_preload = (state == PREPARE) & (timer == 12'(FIRST_STREAM + 1));
  assign tap_read      = (state == RUN) & (slot <= 7'd63);
  assign pass_last     = (pass_count == 10'(FIT_PASSES - 1));

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      timer         <= '0;
      slot          <= '0;
      pass_count    <= '0;
      read_pass     <= '0;
      read_template <= '0;
      fit_count     <= '0;
      fit_cycles    <= '0;
      fit_done      <= 1'b0;
    end else begin
      fit_done <= 1'b0;
      if (frame_end) begin
        state <= PREPARE;
        timer <= 12'd1;
      end else begin
        case (state)
          PREPARE: begin
            timer <= timer + 12'd1;
            if (timer == 12'(FIT_START + PREP_CYCLES - 1)) begin
              state         <= RUN;
              slot          <= '0;
              pass_count    <= '0;
              read_pass     <= '0;
              read_template <= '0;
              fit_count     <= '0;
            end
          end
          RUN: begin
            fit_count <= fit_count + 16'd1;
            if (slot == 7'd64) begin
              slot       <= '0;
              pass_count <= pass_count + 10'd1;
              if (read_pass == 4'(PASSES - 1)) begin
                read_pass     <= '0;
                read_template <= (read_template == 2'd2) ? 2'd0 : read_template + 2'd1;
              end else begin
                read_pass <= read_pass + 4'd1;
              end
              if (pass_last) begin
                state      <= DRAIN;
                fit_cycles <= fit_count + 16'd1;
              end
            end else begin
              slot <= slot + 7'd1;
            end
          end
          DRAIN: begin
            if (frac_done && (pick_candidate == 3'd7)) begin
              state    <= IDLE;
              fit_done <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign busy = (state != IDLE);

  // PASS ITERATOR
  assign main_start    = first_main | ((state == RUN) & (slot == 7'(MAIN_SLOT)) & ~iter_end);
  assign preload_start = first_preload | ((state == RUN) & (slot == 7'(MAIN_SLOT + 1)) & ~iter_end);
  assign iter_advance  = main_start;

  assign iter_next_candidate = (iter_pass == 4'(PASSES - 1)) & (iter_template == 2'd2);
  assign next_candidate      = fit_start ? 3'd0 : (iter_candidate + {2'b00, iter_next_candidate});
  assign next_bin            = cand_bin[next_candidate*11 +: 11];
  assign next_exponent       = cand_valid[next_candidate] ? exponent_of(cand_peak[next_candidate*32 +: 32]) : 5'd0;

  always_ff @(posedge clk_result or negedge rst_n) begin
    if (!rst_n) begin
      iter_end       <= 1'b1;
      iter_candidate <= '0;
      iter_template  <= '0;
      iter_pass      <= '0;
      iter_base      <= '0;
      iter_exponent  <= '0;
      iter_zero      <= 1'b0;
    end else if (fit_start) begin
      iter_end       <= 1'b0;
      iter_candidate <= '0;
      iter_template  <= '0;
      iter_pass      <= '0;
      iter_base      <= $signed({2'b00, next_bin}) - BIN_LEAD;
      iter_exponent  <= next_exponent;
      iter_zero      <= ~cand_valid[0];
    end else if (iter_advance) begin
      if (iter_pass == 4'(PASSES - 1)) begin
        iter_pass <= '0;
        iter_base <= $signed({2'b00, next_bin}) - BIN_LEAD;
        if (iter_template == 2'd2) begin
          iter_template <= '0;
          if (iter_candidate == 3'd7) begin
            iter_end <= 1'b1;
          end else begin
            iter_candidate <= next_candidate;
            iter_exponent  <= next_exponent;
            iter_zero      <= ~cand_valid[next_candidate];
          end
        end else begin
          iter_template <= iter_template + 2'd1;
        end
      end else begin
        iter_pass <= iter_pass + 4'd1;
        iter_base <= iter_base + 13'(LANES);
      end
    end
  end

  // The exponent of each candidate is reported as soon as its fits begin.
  // Result fields are written at constant offsets, one candidate per branch. A
  // variable offset on the left side is elaborated into a select with a negative
  // start, which the simulator reads as if it started at bit 0.
  always_ff @(posedge clk_result or negedge rst_n) begin
    if (!rst_n) begin
      res_exp <= '0;
    end else if (fit_start || (iter_advance && iter_next_candidate && (iter_candidate != 3'd7))) begin
      for (int c = 0; c < 8; c++) begin
        if (next_candidate == 3'(c)) begin
          res_exp[c*5 +: 5] <= next_exponent;
        end
      end
    end
  end

  // SAMPLE STREAMS
  // The first pass of a frame has no preloaded line, so its main stream starts
  // earlier and shifts the whole line in, rounded up to an even count to keep
  // the two streams on opposite read cycles.
  assign main_bin   = first_main ? (iter_base - 13'(LANES_EVEN - LANES)) : (iter_base + 13'(LANES));
  assign main_count = first_main ? 7'(63 + LANES_EVEN) : 7'd63;

  edm_corr_stream #(.GROUP(GROUP)) u_main (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .shift_slot   (shift_slot),
    .start        (main_start),
    .start_bin    (main_bin),
    .count        (main_count),
    .exponent     (iter_exponent),
    .zero         (iter_zero),
    .rd_valid     (main_rd_valid),
    .rd_en        (main_rd_en),
    .rd_addr      (main_rd_addr),
    .rd_zero      (main_rd_zero),
    .rd_exponent  (main_rd_exponent),
    .pair_strobe  (tag_valid[6] & ~tag_preload[6]),
    .pair_even    (scaled_even),
    .pair_odd     (scaled_odd),
    .sample_valid (main_valid),
    .sample       (main_sample)
  );

  edm_corr_stream #(.GROUP(GROUP)) u_preload (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .shift_slot   (shift_slot),
    .start        (preload_start),
    .start_bin    (iter_base),
    .count        (7'(LANES)),
    .exponent     (iter_exponent),
    .zero         (iter_zero),
    .rd_valid     (preload_rd_valid),
    .rd_en        (preload_rd_en),
    .rd_addr      (preload_rd_addr),
    .rd_zero      (preload_rd_zero),
    .rd_exponent  (preload_rd_exponent),
    .pair_strobe  (tag_valid[6] & tag_preload[6]),
    .pair_even    (scaled_even),
    .pair_odd     (scaled_odd),
    .sample_valid (preload_valid),
    .sample       (preload_sample)
  );

  // READ PORT
  // The streams never request in the same cycle, so their requests are merged by OR.
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      pr_meas_en   <= 1'b0;
      pr_meas_addr <= '0;
      tag_valid    <= '0;
      tag_preload  <= '0;
      tag_zero     <= '0;
      for (int s = 0; s < 6; s++) begin
        tag_exponent[s] <= '0;
      end
    end else begin
      pr_meas_en      <= main_rd_en | preload_rd_en;
      pr_meas_addr    <= main_rd_addr | preload_rd_addr;
      tag_valid       <= {tag_valid[5:0], main_rd_valid | preload_rd_valid};
      tag_preload     <= {tag_preload[5:0], preload_rd_valid};
      tag_zero        <= {tag_zero[4:0], main_rd_zero | preload_rd_zero};
      tag_exponent[0] <= main_rd_exponent | preload_rd_exponent;
      for (int s = 1; s < 6; s++) begin
        tag_exponent[s] <= tag_exponent[s-1];
      end
    end
  end

  always_ff @(posedge clk_input or negedge rst_n) begin
    if (!rst_n) begin
      input_even <= '0;
      input_odd  <= '0;
    end else begin
      input_even <= pr_meas_even;
      input_odd  <= pr_meas_odd;
    end
  end

  edm_corr_scale #(.GROUP(GROUP)) u_scale_even (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .valid      (tag_valid[5]),
    .value      (input_even),
    .exponent   (tag_exponent[5]),
    .zero       (tag_zero[5]),
    .sample     (scaled_even)
  );

  edm_corr_scale #(.GROUP(GROUP)) u_scale_odd (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .valid      (tag_valid[5]),
    .value      (input_odd),
    .exponent   (tag_exponent[5]),
    .zero       (tag_zero[5]),
    .sample     (scaled_odd)
  );

  // LANE CONTROL
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      tap_stage   <= '0;
      first_stage <= '0;
      idle_stage  <= '0;
    end else begin
      tap_stage   <= {tap_stage[3:1], tap_read};
      first_stage <= {first_stage[3:1], (state == RUN) & (slot == 7'd0)};
      idle_stage  <= {idle_stage[4:1], (state == RUN) & (slot == 7'd64)};
    end
  end

  // The tap and the controls reach every lane, so each group of four lanes gets
  // its own copy of these registers. Synthesis must keep the copies apart.
  edm_clock_gate #(.GROUP(GROUP_LANE)) u_gate_group (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_group)
  );

  edm_clock_gate #(.GROUP(GROUP_LANE)) u_gate_tap (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (tap_stage[3]),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_tap)
  );

  always_ff @(posedge clk_tap or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < LANE_GROUPS; g++) begin
        group_tap[g] <= '0;
      end
    end else begin
      for (int g = 0; g < LANE_GROUPS; g++) begin
        group_tap[g] <= template_rdata;
      end
    end
  end

  always_ff @(posedge clk_group or negedge rst_n) begin
    if (!rst_n) begin
      group_multiply      <= '0;
      group_accumulate    <= '0;
      group_first         <= '0;
      group_capture       <= '0;
      group_load          <= '0;
      group_shift         <= '0;
      group_preload_shift <= '0;
      group_unload        <= '0;
    end else begin
      group_multiply      <= {LANE_GROUPS{tap_stage[3]}};
      group_accumulate    <= {LANE_GROUPS{tap_stage[4]}};
      group_first         <= {LANE_GROUPS{first_stage[4]}};
      group_capture       <= {LANE_GROUPS{idle_stage[4]}};
      group_load          <= {LANE_GROUPS{idle_stage[3]}};
      group_shift         <= {LANE_GROUPS{main_valid}};
      group_preload_shift <= {LANE_GROUPS{preload_valid}};
      group_unload        <= {LANE_GROUPS{idle_stage[5] | (burst_left >= 4'd3)}};
    end
  end

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      head_sample  <= '0;
      head_preload <= '0;
    end else begin
      if (main_valid) begin
        head_sample <= main_sample;
      end
      if (preload_valid) begin
        head_preload <= preload_sample;
      end
    end
  end

  // LANES
  assign sample_chain[LANES]  = head_sample;
  assign preload_chain[LANES] = head_preload;
  assign result_chain[LANES]  = '0;

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    edm_corr_lane #(.GROUP(GROUP_LANE)) u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .shift_slot    (shift_slot),
      .tap           (group_tap[i/4]),
      .sample_in     (sample_chain[i+1]),
      .preload_in    (preload_chain[i+1]),
      .result_in     (result_chain[i+1]),
      .shift         (group_shift[i/4]),
      .load          (group_load[i/4]),
      .preload_shift (group_preload_shift[i/4]),
      .multiply      (group_multiply[i/4]),
      .accumulate    (group_accumulate[i/4]),
      .first         (group_first[i/4]),
      .capture       (group_capture[i/4]),
      .unload        (group_unload[i/4]),
      .sample_out    (sample_chain[i]),
      .preload_out   (preload_chain[i]),
      .result_out    (result_chain[i])
    );
  end

  // WRITER
  // Each pass leaves one value a lane, unloaded through lane 0 in lag order. Values
  // beyond lag 15 in the last pass of a fit are dropped.
  assign write_now = (burst_left != 4'd0) & ~fit_full;

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      burst_left  <= '0;
      fit_full    <= 1'b0;
      write_index <= '0;
      write_addr  <= '0;
    end else begin
      if (fit_start) begin
        write_index <= '0;
        write_addr  <= '0;
      end else if (write_now) begin
        write_index <= write_index + 5'd1;
        write_addr  <= write_addr + 10'd1;
      end

      if (idle_stage[5]) begin
        burst_left <= 4'(LANES);
        fit_full   <= 1'b0;
      end else if (burst_left != 4'd0) begin
        burst_left <= burst_left - 4'd1;
        if (write_now && (write_index == 5'd31)) begin
          fit_full <= 1'b1;
        end
      end
    end
  end

  // BEST LAG AND CLASS
  edm_corr_pick #(.GROUP(GROUP)) u_pick (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .shift_slot    (shift_slot),
    .clear         (fit_start),
    .in_valid      (write_now),
    .in_index      (write_index),
    .in_value      (result_chain[0]),
    .out_valid     (pick_valid),
    .out_candidate (pick_candidate),
    .out_class     (pick_class),
    .out_lag       (pick_lag),
    .out_index     (pick_index),
    .out_score     (pick_score),
    .out_edge      (pick_edge)
  );

  // The neighbours of the best lag are read back from the correlation memory,
  // where every value of the candidate has been written by now.
  assign pick_fit      = {pick_candidate, 1'b0} + {2'b00, pick_candidate} + {3'b000, pick_class};
  assign readback_now  = ~write_now & (minus_wanted | plus_wanted);
  assign readback_addr = {pick_fit, minus_wanted ? (pick_index - 5'd1) : (pick_index + 5'd1)};
  assign frac_start    = (pick_valid & pick_edge) | plus_stage[3];

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      minus_wanted <= 1'b0;
      plus_wanted  <= 1'b0;
      minus_stage  <= '0;
      plus_stage   <= '0;
    end else begin
      minus_stage <= {minus_stage[2:1], readback_now & minus_wanted};
      plus_stage  <= {plus_stage[2:1], readback_now & ~minus_wanted};
      if (pick_valid && !pick_edge) begin
        minus_wanted <= 1'b1;
        plus_wanted  <= 1'b1;
      end else if (readback_now) begin
        if (minus_wanted) begin
          minus_wanted <= 1'b0;
        end else begin
          plus_wanted <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_result or negedge rst_n) begin
    if (!rst_n) begin
      value_minus <= '0;
    end else if (minus_stage[3]) begin
      value_minus <= corr_rdata;
    end
  end

  edm_frac_div #(.GROUP(GROUP)) u_frac_div (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .start      (frac_start),
    .force_zero (pick_edge),
    .y_minus    (value_minus),
    .y_zero     (pick_score),
    .y_plus     (corr_rdata),
    .busy       (),
    .done       (frac_done),
    .frac       (frac)
  );

  // RESULTS
  assign result_write = frac_done;

  always_ff @(posedge clk_result or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= '0;
      res_class <= '0;
      res_lag   <= '0;
      res_frac  <= '0;
      res_score <= '0;
    end else if (result_write) begin
      for (int c = 0; c < 8; c++) begin
        if (pick_candidate == 3'(c)) begin
          res_valid[c]          <= cand_valid[c];
          res_class[c*2 +: 2]   <= cand_valid[c] ? pick_class : 2'd0;
          res_lag[c*6 +: 6]     <= cand_valid[c] ? pick_lag : 6'sd0;
          res_frac[c*7 +: 7]    <= cand_valid[c] ? frac : 7'd0;
          res_score[c*32 +: 32] <= cand_valid[c] ? pick_score : 32'sd0;
        end
      end
    end
  end

  // TEMPLATE MEMORY
  // Taps take the memory in slots 0 to 63 of a pass, and a ring access waits for
  // slot 64 or for the end of the fits.
  assign template_free = ~tap_read;
  assign tmpl_accept   = tmpl_req & ~tmpl_pending & template_free;
  assign template_en   = tap_read | tmpl_accept;
  assign template_we   = tmpl_accept & tmpl_we;
  assign template_addr = tmpl_accept ? tmpl_addr : {read_template, slot[5:0]};

  // A ring access stays pending one cycle past its acknowledge, so a request
  // that is dropped one cycle late is not served twice.
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      tmpl_pending <= 1'b0;
      tmpl_stage   <= '0;
    end else begin
      tmpl_stage <= {tmpl_stage[3:1], tmpl_accept};
      if (tmpl_accept) begin
        tmpl_pending <= 1'b1;
      end else if (tmpl_stage[4]) begin
        tmpl_pending <= 1'b0;
      end
    end
  end

  assign tmpl_ack   = tmpl_stage[3];
  assign tmpl_rdata = template_rdata;

  edm_sram_template #(.GROUP(GROUP)) u_template (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .en         (template_en),
    .we         (template_we),
    .addr       (template_addr),
    .wdata      (tmpl_wdata),
    .rdata      (template_rdata),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_fail  (bist_fail_template)
  );

  // CORRELATION MEMORY
  // Writes of the lanes come first, then the read-back of the interpolation, then the ring.
  assign cmem_accept = cmem_req & ~cmem_pending & ~write_now & ~readback_now;
  assign corr_en     = write_now | readback_now | cmem_accept;
  assign corr_we     = write_now;

  always_comb begin
    if (write_now) begin
      corr_addr = write_addr;
    end else if (readback_now) begin
      corr_addr = readback_addr;
    end else begin
      corr_addr = cmem_addr;
    end
  end

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      cmem_pending <= 1'b0;
      cmem_stage   <= '0;
    end else begin
      cmem_stage <= {cmem_stage[3:1], cmem_accept};
      if (cmem_accept) begin
        cmem_pending <= 1'b1;
      end else if (cmem_stage[4]) begin
        cmem_pending <= 1'b0;
      end
    end
  end

  assign cmem_ack   = cmem_stage[3];
  assign cmem_rdata = corr_rdata;

  edm_sram_corr #(.GROUP(GROUP)) u_corr (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .en         (corr_en),
    .we         (corr_we),
    .addr       (corr_addr),
    .wdata      (result_chain[0]),
    .rdata      (corr_rdata),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_fail  (bist_fail_corr)
  );

endmodule
