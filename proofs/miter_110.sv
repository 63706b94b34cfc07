// Correlator against its mutant 110, at the nine lanes of the chip.
module miter_110 (
  input  logic            clk,
  input  logic            step_clk,
  input  logic            rst_n,

  input  logic            frame_end,
  input  logic [7:0]      cand_valid,
  input  logic [8*11-1:0] cand_bin,
  input  logic [8*32-1:0] cand_peak,
  input  logic [31:0]     pr_meas_even,
  input  logic [31:0]     pr_meas_odd,

  input  logic            tmpl_req,
  input  logic            tmpl_we,
  input  logic [7:0]      tmpl_addr,
  input  logic [15:0]     tmpl_wdata,
  input  logic            cmem_req,
  input  logic [9:0]      cmem_addr,

  input  logic            bist_en,
  input  logic            bist_we,
  input  logic            bist_re,
  input  logic [9:0]      bist_addr,
  input  logic            bist_bg,

  input  logic [15:0]     template_data,
  input  logic [31:0]     corr_data
);

  localparam int LANES = 9;

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    RUN,
    DRAIN
  } state_t;

  typedef struct packed {
    logic            pr_meas_en;
    logic [9:0]      pr_meas_addr;
    logic            fit_done;
    logic [8*2-1:0]  res_class;
    logic [8*5-1:0]  res_exp;
    logic [8*6-1:0]  res_lag;
    logic [8*7-1:0]  res_frac;
    logic [8*32-1:0] res_score;
    logic [15:0]     fit_cycles;
    logic            busy;
    logic            tmpl_ack;
    logic [15:0]     tmpl_rdata;
    logic            cmem_ack;
    logic [31:0]     cmem_rdata;
    logic            bist_fail_template;
    logic            bist_fail_corr;
  } corr_out_t;

  corr_out_t  real_out;
  corr_out_t  mutant_out;
  logic [7:0] real_valid;
  logic [7:0] mutant_valid;
  state_t     state;
  logic       fitting;
  logic [7:0] fit_cand_valid;

  assign state   = state_t'(u_real.state);
  assign fitting = (state == RUN) || (state == DRAIN);

  // ASSUMPTIONS
  // The core starts in reset. The script moves this register to the global
  // clock of the proof, so it is low in the first step only.
  logic powered = 1'b0;

  always_ff @(posedge step_clk) begin
    powered <= 1'b1;
  end

  always_comb begin
    if (!powered) begin
      assume (!rst_n);
    end
  end

  // The capture keeps a frame end only 10,240 cycles or more after the
  // previous one, and counts an overrun otherwise. The fits of a frame end
  // near cycle 7,380, so the correlator is idle at every frame end.
  always_comb begin
    if (real_out.busy) begin
      assume (!frame_end);
    end
  end

  // The peak search ends before the fit start at cycle 1,088 of the frame,
  // so the candidates hold still while the fits run.
  always_ff @(posedge clk) begin
    if (!fitting) begin
      fit_cand_valid <= cand_valid;
    end
  end

  always_comb begin
    if (fitting) begin
      assume (cand_valid == fit_cand_valid);
    end
  end

  // REAL AND MUTANT
  edm_corr #(.GROUP(1), .GROUP_LANE(2), .LANES(LANES)) u_real (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .shift_slot         (4'b0000),
    .frame_end          (frame_end),
    .cand_valid         (cand_valid),
    .cand_bin           (cand_bin),
    .cand_peak          (cand_peak),
    .pr_meas_en         (real_out.pr_meas_en),
    .pr_meas_addr       (real_out.pr_meas_addr),
    .pr_meas_even       (pr_meas_even),
    .pr_meas_odd        (pr_meas_odd),
    .fit_done           (real_out.fit_done),
    .res_valid          (real_valid),
    .res_class          (real_out.res_class),
    .res_exp            (real_out.res_exp),
    .res_lag            (real_out.res_lag),
    .res_frac           (real_out.res_frac),
    .res_score          (real_out.res_score),
    .fit_cycles         (real_out.fit_cycles),
    .busy               (real_out.busy),
    .tmpl_req           (tmpl_req),
    .tmpl_we            (tmpl_we),
    .tmpl_addr          (tmpl_addr),
    .tmpl_wdata         (tmpl_wdata),
    .tmpl_ack           (real_out.tmpl_ack),
    .tmpl_rdata         (real_out.tmpl_rdata),
    .cmem_req           (cmem_req),
    .cmem_addr          (cmem_addr),
    .cmem_ack           (real_out.cmem_ack),
    .cmem_rdata         (real_out.cmem_rdata),
    .bist_en            (bist_en),
    .bist_we            (bist_we),
    .bist_re            (bist_re),
    .bist_addr          (bist_addr),
    .bist_bg            (bist_bg),
    .bist_fail_template (real_out.bist_fail_template),
    .bist_fail_corr     (real_out.bist_fail_corr)
  );

  edm_corr_mutant #(.GROUP(1), .GROUP_LANE(2), .LANES(LANES)) u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .shift_slot         (4'b0000),
    .frame_end          (frame_end),
    .cand_valid         (cand_valid),
    .cand_bin           (cand_bin),
    .cand_peak          (cand_peak),
    .pr_meas_en         (mutant_out.pr_meas_en),
    .pr_meas_addr       (mutant_out.pr_meas_addr),
    .pr_meas_even       (pr_meas_even),
    .pr_meas_odd        (pr_meas_odd),
    .fit_done           (mutant_out.fit_done),
    .res_valid          (mutant_valid),
    .res_class          (mutant_out.res_class),
    .res_exp            (mutant_out.res_exp),
    .res_lag            (mutant_out.res_lag),
    .res_frac           (mutant_out.res_frac),
    .res_score          (mutant_out.res_score),
    .fit_cycles         (mutant_out.fit_cycles),
    .busy               (mutant_out.busy),
    .tmpl_req           (tmpl_req),
    .tmpl_we            (tmpl_we),
    .tmpl_addr          (tmpl_addr),
    .tmpl_wdata         (tmpl_wdata),
    .tmpl_ack           (mutant_out.tmpl_ack),
    .tmpl_rdata         (mutant_out.tmpl_rdata),
    .cmem_req           (cmem_req),
    .cmem_addr          (cmem_addr),
    .cmem_ack           (mutant_out.cmem_ack),
    .cmem_rdata         (mutant_out.cmem_rdata),
    .bist_en            (bist_en),
    .bist_we            (bist_we),
    .bist_re            (bist_re),
    .bist_addr          (bist_addr),
    .bist_bg            (bist_bg),
    .bist_fail_template (mutant_out.bist_fail_template),
    .bist_fail_corr     (mutant_out.bist_fail_corr)
  );

  // SHARED MACRO CONTENTS
  // The macros have no array here, so both designs read the same free data,
  // which is sound while the pins of the two stay equal, as asserted below.
  assign u_real.u_template.u_macro.read_data   = template_data;
  assign u_mutant.u_template.u_macro.read_data = template_data;
  assign u_real.u_corr.u_macro.read_data       = corr_data;
  assign u_mutant.u_corr.u_macro.read_data     = corr_data;

  always_comb begin
    assert (u_mutant.u_template.u_macro.port_inputs == u_real.u_template.u_macro.port_inputs);
    assert (u_mutant.u_corr.u_macro.port_inputs == u_real.u_corr.u_macro.port_inputs);
  end

  // OUTPUTS EQUAL
  // The tracker and the report read res_valid from fit_done until the
  // report has gone out near cycle 10,360 of the frame, and the next fits
  // write it near cycle 12,140 at the earliest. So res_valid is compared
  // while the correlator is idle or preparing.
  always_comb begin
    assert (real_out == mutant_out);
    if (!fitting) begin
      assert (real_valid == mutant_valid);
    end
  end

  // REACHED STATES
  // Only the start of a frame and a ring access lie within reach of the
  // cover run. The first result write comes near cycle 1,900 of a frame.
  always_comb begin
    cover (state == PREPARE);
    cover (real_out.tmpl_ack && real_out.busy);
  end

endmodule
