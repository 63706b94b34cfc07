// ADC pad registers, laser trigger handling, shot windows and frame accounting.
module edm_capture #(
  parameter int GROUP = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  shift_slot,

  input  logic [11:0] adc_meas,
  input  logic [11:0] adc_ref,
  input  logic        laser_trig,
  input  logic        cfg_enable,
  input  logic [12:0] cfg_shots,
  input  logic [15:0] cfg_meas_delay,
  input  logic [15:0] cfg_ref_delay,
  input  logic [11:0] cfg_meas_offset,
  input  logic [11:0] cfg_ref_offset,
  input  logic        bist_busy,

  output logic        meas_valid,
  output logic        meas_first,
  output logic [10:0] meas_bin,
  output logic [12:0] meas_sample,
  output logic        ref_valid,
  output logic        ref_first,
  output logic [7:0]  ref_bin,
  output logic [12:0] ref_sample,
  output logic        fill_buf,

  output logic        frame_end,
  output logic        frame_buf,
  output logic [15:0] frame_meas_delay,
  output logic [15:0] frame_ref_delay,
  output logic        capture_busy,
  output logic        frame_open,
  output logic        trig_ignored,
  output logic        overrun
);

  localparam logic [13:0] LATENCY = 14'd10240;

  logic        clk_ctrl;
  logic        clk_frame;
  logic        clk_result;
  logic        clk_meas_out;
  logic        clk_ref_out;

  logic [11:0] pad_meas;
  logic [11:0] pad_ref;

  logic        trig_sync;
  logic        trig_last;
  logic        trig_rise;
  logic        accept;
  logic        first_shot;

  logic        meas_open;
  logic [10:0] meas_window_bin;
  logic        meas_hold;
  logic        ref_open;
  logic [7:0]  ref_window_bin;
  logic        ref_hold;
  logic        busy_hold;
  logic        shot_end;

  logic [11:0] cfg_last_shot;
  logic [11:0] last_shot;         // index of the frame's last shot
  logic [11:0] shot_index;
  logic        shot_first;
  logic        shot_last;
  logic [15:0] meas_delay;
  logic [15:0] ref_delay;
  logic [11:0] meas_offset;
  logic [11:0] ref_offset;

  logic        frame_finish;
  logic        frame_kept;
  logic [13:0] since_kept;        // cycles since the last kept frame end, saturating at R

  // CLOCK GATES
  edm_clock_gate #(.GROUP(GROUP)) u_gate_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_ctrl)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_frame (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (accept & first_shot),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_frame)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_result (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (frame_finish & frame_kept),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_result)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_meas_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (meas_open),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_meas_out)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_ref_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (ref_open),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_ref_out)
  );

  // PAD REGISTERS
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      pad_meas <= '0;
      pad_ref  <= '0;
    end else begin
      pad_meas <= adc_meas;
      pad_ref  <= adc_ref;
    end
  end

  // TRIGGER
  // The synchronizer and the edge detector start high, so a trigger that is
  // already high when the reset ends is not taken as an edge.
  edm_sync #(.GROUP(GROUP), .RESET_VALUE(1'b1)) u_trig_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .data_in    (laser_trig),
    .data_out   (trig_sync)
  );

  assign trig_rise  = trig_sync & ~trig_last;
  assign busy_hold  = meas_hold | ref_hold;
  assign accept     = trig_rise & cfg_enable & ~bist_busy & ~busy_hold;
  assign shot_end   = capture_busy & ~busy_hold;

  // Frame end
  assign frame_finish = shot_end & shot_last & frame_open & cfg_enable;
  assign frame_kept   = (since_kept == LATENCY);
  assign first_shot   = ~frame_open | frame_finish;

  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      trig_last    <= 1'b1;
      trig_ignored <= 1'b0;
      capture_busy <= 1'b0;
    end else begin
      trig_last    <= trig_sync;
      trig_ignored <= trig_rise & ~accept;
      capture_busy <= accept | busy_hold;
    end
  end

  // WINDOWS
  edm_window #(.GROUP(GROUP), .BIN_BITS(11)) u_meas_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .start      (accept),
    .delay      (first_shot ? cfg_meas_delay : meas_delay),
    .open       (meas_open),
    .bin        (meas_window_bin),
    .hold       (meas_hold)
  );

  edm_window #(.GROUP(GROUP), .BIN_BITS(8)) u_ref_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .start      (accept),
    .delay      (first_shot ? cfg_ref_delay : ref_delay),
    .open       (ref_open),
    .bin        (ref_window_bin),
    .hold       (ref_hold)
  );

  // SHOTS AND FRAMES
  // SHOTS of 0 acts as one shot, and anything above 4,096 as 4,096.
  always_comb begin
    if (cfg_shots == 13'd0) begin
      cfg_last_shot = 12'd0;
    end else if (cfg_shots[12] && (cfg_shots[11:0] != 12'd0)) begin
      cfg_last_shot = 12'hfff;
    end else begin
      cfg_last_shot = 12'(cfg_shots - 13'd1);
    end
  end

  // Frame settings
  always_ff @(posedge clk_frame or negedge rst_n) begin
    if (!rst_n) begin
      last_shot   <= '0;
      meas_delay  <= '0;
      ref_delay   <= '0;
      meas_offset <= '0;
      ref_offset  <= '0;
    end else begin
      last_shot   <= cfg_last_shot;
      meas_delay  <= cfg_meas_delay;
      ref_delay   <= cfg_ref_delay;
      meas_offset <= cfg_meas_offset;
      ref_offset  <= cfg_ref_offset;
    end
  end

  // Shot count and frame state
  // A new shot may be accepted in the last cycle of the previous frame, so
  // frame_finish and accept can meet in one cycle.
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      shot_index <= '0;
      shot_first <= 1'b0;
      shot_last  <= 1'b0;
      frame_open <= 1'b0;
    end else begin
      if (accept) begin
        shot_first <= first_shot;
        if (first_shot) begin
          shot_index <= '0;
          shot_last  <= (cfg_last_shot == 12'd0);
        end else begin
          shot_index <= shot_index + 12'd1;
          shot_last  <= (shot_index + 12'd1 == last_shot);
        end
      end

      if (!cfg_enable) begin
        frame_open <= 1'b0;
      end else if (accept) begin
        frame_open <= 1'b1;
      end else if (frame_finish) begin
        frame_open <= 1'b0;
      end
    end
  end

  // Overrun test and buffer swap
  // since_kept starts saturated so that the first frame after reset is kept.
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      since_kept <= LATENCY;
      frame_end  <= 1'b0;
      overrun    <= 1'b0;
      fill_buf   <= 1'b0;
    end else begin
      if (frame_finish && frame_kept) begin
        since_kept <= 14'd1;
      end else if (!frame_kept) begin
        since_kept <= since_kept + 14'd1;
      end
      frame_end <= frame_finish & frame_kept;
      overrun   <= frame_finish & ~frame_kept;
      fill_buf  <= fill_buf ^ frame_end;
    end
  end

  // fill_buf swaps one cycle after frame_end, so the samples of the frame's
  // last cycle still carry the old buffer into the accumulator.
  always_ff @(posedge clk_result or negedge rst_n) begin
    if (!rst_n) begin
      frame_buf        <= 1'b0;
      frame_meas_delay <= '0;
      frame_ref_delay  <= '0;
    end else begin
      frame_buf        <= fill_buf;
      frame_meas_delay <= meas_delay;
      frame_ref_delay  <= ref_delay;
    end
  end

  // SAMPLE OUTPUT
  always_ff @(posedge clk_ctrl or negedge rst_n) begin
    if (!rst_n) begin
      meas_valid <= 1'b0;
      ref_valid  <= 1'b0;
    end else begin
      meas_valid <= meas_open;
      ref_valid  <= ref_open;
    end
  end

  always_ff @(posedge clk_meas_out or negedge rst_n) begin
    if (!rst_n) begin
      meas_first  <= 1'b0;
      meas_bin    <= '0;
      meas_sample <= '0;
    end else begin
      meas_first  <= shot_first;
      meas_bin    <= meas_window_bin;
      meas_sample <= {pad_meas[11], pad_meas} - {meas_offset[11], meas_offset};
    end
  end

  always_ff @(posedge clk_ref_out or negedge rst_n) begin
    if (!rst_n) begin
      ref_first  <= 1'b0;
      ref_bin    <= '0;
      ref_sample <= '0;
    end else begin
      ref_first  <= shot_first;
      ref_bin    <= ref_window_bin;
      ref_sample <= {pad_ref[11], pad_ref} - {ref_offset[11], ref_offset};
    end
  end

endmodule
