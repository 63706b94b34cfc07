// Core of the range discriminator: clocks, datapath units, register ring and BIST.
module edm_core #(
  parameter int LANES = 9
) (
  input  logic        adc_clk,
  input  logic        ring_clk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        bist_mode,
  input  logic        laser_trig,
  input  logic [11:0] adc_meas,
  input  logic [11:0] adc_ref,
  input  logic        ring_load,
  input  logic        ring_din,
  output logic        ring_dout,
  output logic        host_clk,
  output logic        host_valid,
  output logic [15:0] host_data,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // SHIFT-CLOCK GROUPS
  // Rebalance these from the register counts of each synthesis. At 8 lanes
  // synthesis gives about 6,840 registers, and the groups hold 25, 25, 26
  // and 24% of them.
  localparam int GROUP_CLOCK_RESET = 0;
  localparam int GROUP_CAPTURE     = 0;
  localparam int GROUP_ACCUM       = 0;
  localparam int GROUP_REPORT      = 0;
  localparam int GROUP_CORR        = 1;
  localparam int GROUP_REGS        = 1;
  localparam int GROUP_BIST        = 1;
  localparam int GROUP_CORR_LANE   = 2;
  localparam int GROUP_PEAK        = 2;
  localparam int GROUP_TRACKER     = 3;
  localparam int GROUP_RING        = 3;

  // CLOCKS AND RESETS
  logic       clk;
  logic       core_rst_n;
  logic       ring_clock;
  logic       ring_reset_n;
  logic       ring_reset_core_n;
  logic       core_ready_ring;
  logic       bist_mode_sync;
  logic [3:0] shift_slot;

  // CONFIGURATION
  logic        cfg_enable;
  logic [12:0] cfg_shots;
  logic [15:0] cfg_meas_delay;
  logic [15:0] cfg_ref_delay;
  logic [11:0] cfg_meas_offset;
  logic [11:0] cfg_ref_offset;
  logic [31:0] cfg_threshold;
  logic [15:0] cfg_gate;
  logic [7:0]  cfg_alpha;
  logic [7:0]  cfg_beta;
  logic        track_clear;
  logic        bist_start;

  // CAPTURE TO ACCUMULATOR
  logic        meas_valid;
  logic        meas_first;
  logic [10:0] meas_bin;
  logic [12:0] meas_sample;
  logic        ref_valid;
  logic        ref_first;
  logic [7:0]  ref_bin;
  logic [12:0] ref_sample;
  logic        fill_buf;

  // FRAME
  logic        frame_end;
  logic        frame_buf;
  logic [15:0] frame_meas_delay;
  logic [15:0] frame_ref_delay;
  logic        capture_busy;
  logic        frame_open;
  logic        trig_ignored;
  logic        overrun;

  // PROCESSING READ PORT
  logic        pr_meas_en;
  logic [9:0]  pr_meas_addr;
  logic [31:0] pr_meas_even;
  logic [31:0] pr_meas_odd;
  logic        pr_ref_en;
  logic [7:0]  pr_ref_addr;
  logic [31:0] pr_ref_data;
  logic        peak_meas_en;
  logic [9:0]  peak_meas_addr;
  logic        corr_meas_en;
  logic [9:0]  corr_meas_addr;

  // CANDIDATES AND FITS
  logic [7:0]      cand_valid;
  logic [8*11-1:0] cand_bin;
  logic [8*32-1:0] cand_peak;
  logic [15:0]     ref_pos;
  logic            peak_busy;
  logic            fit_done;
  logic [7:0]      res_valid;
  logic [8*2-1:0]  res_class;
  logic [8*5-1:0]  res_exp;
  logic [8*6-1:0]  res_lag;
  logic [8*7-1:0]  res_frac;
  logic [8*32-1:0] res_score;
  logic [15:0]     fit_cycles;
  logic            corr_busy;

  // TRACKS AND REPORT
  logic             track_done;
  logic [15:0]      trk_valid;
  logic [16*4-1:0]  trk_score;
  logic [16*32-1:0] trk_range;
  logic [16*16-1:0] trk_rate;
  logic [8*32-1:0]  cand_range;
  logic             tracker_busy;
  logic [15:0]      frames;
  logic             report_busy;
  logic             processing_busy;

  // RING ACCESS
  logic        ring_req;
  logic        cmd_write;
  logic [13:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        ring_ack;
  logic        rsp_error;
  logic [31:0] rsp_rdata;
  logic        rb_req;
  logic [12:0] rb_addr;
  logic        rb_ack;
  logic [31:0] rb_rdata;
  logic        tmpl_req;
  logic        tmpl_we;
  logic [7:0]  tmpl_addr;
  logic [15:0] tmpl_wdata;
  logic        tmpl_ack;
  logic [15:0] tmpl_rdata;
  logic        cmem_req;
  logic [9:0]  cmem_addr;
  logic        cmem_ack;
  logic [31:0] cmem_rdata;
  logic        hist_req;
  logic [8:0]  hist_addr;
  logic        hist_ack;
  logic [31:0] hist_rdata;

  // BIST
  logic       bist_en;
  logic       bist_we;
  logic       bist_re;
  logic [9:0] bist_addr;
  logic       bist_bg;
  logic [8:0] bist_fail_pulse;
  logic       bist_busy;
  logic       bist_done;
  logic [8:0] bist_fail;

  // CLOCKS AND RESETS
  edm_clock_reset #(.GROUP(GROUP_CLOCK_RESET)) u_clock_reset (
    .adc_clk           (adc_clk),
    .ring_clk          (ring_clk),
    .scan_clk          (scan_clk),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .rst_n             (rst_n),
    .ring_rst_n        (ring_rst_n),
    .bist_mode         (bist_mode),
    .core_clk          (clk),
    .core_rst_n        (core_rst_n),
    .ring_clock        (ring_clock),
    .ring_reset_n      (ring_reset_n),
    .ring_reset_core_n (ring_reset_core_n),
    .core_ready_ring   (core_ready_ring),
    .bist_mode_sync    (bist_mode_sync),
    .shift_slot        (shift_slot)
  );

  assign host_clk = clk;

  // CAPTURE
  edm_capture #(.GROUP(GROUP_CAPTURE)) u_capture (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .shift_slot       (shift_slot),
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

  // ACCUMULATOR
  // The peak search and the correlator take turns on the read port.
  assign pr_meas_en   = peak_meas_en | corr_meas_en;
  assign pr_meas_addr = peak_meas_en ? peak_meas_addr : corr_meas_addr;

  edm_accum #(.GROUP(GROUP_ACCUM)) u_accum (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .shift_slot     (shift_slot),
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
    .bist_en        (bist_en),
    .bist_we        (bist_we),
    .bist_re        (bist_re),
    .bist_addr      (bist_addr),
    .bist_bg        (bist_bg),
    .bist_fail_meas (bist_fail_pulse[3:0]),
    .bist_fail_ref  (bist_fail_pulse[5:4])
  );

  // PEAK SEARCH
  edm_peak #(.GROUP(GROUP_PEAK)) u_peak (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .shift_slot    (shift_slot),
    .frame_end     (frame_end),
    .cfg_threshold (cfg_threshold),
    .pr_meas_en    (peak_meas_en),
    .pr_meas_addr  (peak_meas_addr),
    .pr_meas_even  (pr_meas_even),
    .pr_meas_odd   (pr_meas_odd),
    .pr_ref_en     (pr_ref_en),
    .pr_ref_addr   (pr_ref_addr),
    .pr_ref_data   (pr_ref_data),
    .peak_done     (),
    .cand_valid    (cand_valid),
    .cand_bin      (cand_bin),
    .cand_peak     (cand_peak),
    .ref_pos       (ref_pos),
    .busy          (peak_busy)
  );

  // CORRELATOR
  edm_corr #(
    .GROUP      (GROUP_CORR),
    .GROUP_LANE (GROUP_CORR_LANE),
    .LANES      (LANES)
  ) u_corr (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .shift_slot         (shift_slot),
    .frame_end          (frame_end),
    .cand_valid         (cand_valid),
    .cand_bin           (cand_bin),
    .cand_peak          (cand_peak),
    .pr_meas_en         (corr_meas_en),
    .pr_meas_addr       (corr_meas_addr),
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
    .busy               (corr_busy),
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
    .bist_en            (bist_en),
    .bist_we            (bist_we),
    .bist_re            (bist_re),
    .bist_addr          (bist_addr),
    .bist_bg            (bist_bg),
    .bist_fail_template (bist_fail_pulse[6]),
    .bist_fail_corr     (bist_fail_pulse[7])
  );

  // TRACKER
  edm_tracker #(.GROUP(GROUP_TRACKER)) u_tracker (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .shift_slot       (shift_slot),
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
    .busy             (tracker_busy)
  );

  // REPORT
  edm_report #(.GROUP(GROUP_REPORT)) u_report (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .shift_slot        (shift_slot),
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
    .bist_mode_active  (bist_mode_sync),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .host_valid        (host_valid),
    .host_data         (host_data),
    .frames            (frames),
    .busy              (report_busy),
    .hist_req          (hist_req),
    .hist_addr         (hist_addr),
    .hist_ack          (hist_ack),
    .hist_rdata        (hist_rdata),
    .bist_en           (bist_en),
    .bist_we           (bist_we),
    .bist_re           (bist_re),
    .bist_addr         (bist_addr),
    .bist_bg           (bist_bg),
    .bist_fail_history (bist_fail_pulse[8])
  );

  assign processing_busy = peak_busy | corr_busy | tracker_busy | report_busy;

  // REGISTER RING
  edm_ring #(.GROUP(GROUP_RING)) u_ring (
    .clk        (ring_clock),
    .rst_n      (ring_reset_n),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .ring_load  (ring_load),
    .ring_din   (ring_din),
    .ring_dout  (ring_dout),
    .core_ready (core_ready_ring),
    .req        (ring_req),
    .cmd_write  (cmd_write),
    .cmd_addr   (cmd_addr),
    .cmd_wdata  (cmd_wdata),
    .ack        (ring_ack),
    .rsp_error  (rsp_error),
    .rsp_rdata  (rsp_rdata)
  );

  edm_regs #(
    .GROUP (GROUP_REGS),
    .LANES (LANES)
  ) u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .shift_slot      (shift_slot),
    .ring_reset_n    (ring_reset_core_n),
    .req             (ring_req),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .ack             (ring_ack),
    .rsp_error       (rsp_error),
    .rsp_rdata       (rsp_rdata),
    .cfg_enable      (cfg_enable),
    .cfg_shots       (cfg_shots),
    .cfg_meas_delay  (cfg_meas_delay),
    .cfg_ref_delay   (cfg_ref_delay),
    .cfg_meas_offset (cfg_meas_offset),
    .cfg_ref_offset  (cfg_ref_offset),
    .cfg_threshold   (cfg_threshold),
    .cfg_gate        (cfg_gate),
    .cfg_alpha       (cfg_alpha),
    .cfg_beta        (cfg_beta),
    .track_clear     (track_clear),
    .bist_start      (bist_start),
    .capture_busy    (capture_busy),
    .frame_open      (frame_open),
    .processing_busy (processing_busy),
    .trig_ignored    (trig_ignored),
    .overrun         (overrun),
    .frames          (frames),
    .fit_cycles      (fit_cycles),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .rb_req          (rb_req),
    .rb_addr         (rb_addr),
    .rb_ack          (rb_ack),
    .rb_rdata        (rb_rdata),
    .tmpl_req        (tmpl_req),
    .tmpl_we         (tmpl_we),
    .tmpl_addr       (tmpl_addr),
    .tmpl_wdata      (tmpl_wdata),
    .tmpl_ack        (tmpl_ack),
    .tmpl_rdata      (tmpl_rdata),
    .cmem_req        (cmem_req),
    .cmem_addr       (cmem_addr),
    .cmem_ack        (cmem_ack),
    .cmem_rdata      (cmem_rdata),
    .hist_req        (hist_req),
    .hist_addr       (hist_addr),
    .hist_ack        (hist_ack),
    .hist_rdata      (hist_rdata)
  );

  // MEMORY BIST
  edm_bist #(.GROUP(GROUP_BIST)) u_bist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .start      (bist_start),
    .bist_mode  (bist_mode_sync),
    .bist_en    (bist_en),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_fail  (bist_fail_pulse),
    .busy       (bist_busy),
    .done       (bist_done),
    .fail       (bist_fail)
  );

  // SCAN
  // The chains are stitched in the layout. Until then the scan outputs are
  // tied low and the scan inputs are read only by the stitched chains.
  assign scan_out = 8'h00;

endmodule
