// Register file against its mutant 95, with the clock and reset block and both clocks free.
module miter_95 #(
  parameter bit REQ_LOW_IN_RING_RESET = 1'b1
) (
  input  logic        adc_clk,
  input  logic        ring_clk,
  input  logic        step_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,

  input  logic        req,
  input  logic        cmd_write,
  input  logic [13:0] cmd_addr,
  input  logic [31:0] cmd_wdata,

  input  logic        capture_busy,
  input  logic        frame_open,
  input  logic        processing_busy,
  input  logic        trig_ignored,
  input  logic        overrun,
  input  logic [15:0] frames,
  input  logic [15:0] fit_cycles,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [8:0]  bist_fail,

  input  logic        rb_ack,
  input  logic [31:0] rb_rdata,
  input  logic        tmpl_ack,
  input  logic [15:0] tmpl_rdata,
  input  logic        cmem_ack,
  input  logic [31:0] cmem_rdata,
  input  logic        hist_ack,
  input  logic [31:0] hist_rdata
);

  typedef struct packed {
    logic        ack;
    logic        rsp_error;
    logic [31:0] rsp_rdata;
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
    logic        rb_req;
    logic [12:0] rb_addr;
    logic        tmpl_req;
    logic        tmpl_we;
    logic [7:0]  tmpl_addr;
    logic [15:0] tmpl_wdata;
    logic        cmem_req;
    logic [9:0]  cmem_addr;
    logic        hist_req;
    logic [8:0]  hist_addr;
  } regs_out_t;

  logic clk;
  logic core_rst_n;
  logic ring_reset_n;
  logic ring_reset_core_n;

  regs_out_t real_out;
  regs_out_t mutant_out;

  // CLOCKS AND RESETS IN FUNCTIONAL MODE
  edm_clock_reset u_clock_reset (
    .adc_clk           (adc_clk),
    .ring_clk          (ring_clk),
    .scan_clk          (1'b0),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .rst_n             (rst_n),
    .ring_rst_n        (ring_rst_n),
    .bist_mode         (1'b0),
    .core_clk          (clk),
    .core_rst_n        (core_rst_n),
    .ring_clock        (),
    .ring_reset_n      (ring_reset_n),
    .ring_reset_core_n (ring_reset_core_n),
    .core_ready_ring   (),
    .bist_mode_sync    (),
    .shift_slot        ()
  );

  // ASSUMPTIONS
  // The chip starts with both reset pins asserted. The script moves this
  // register to the global clock of the proof, so it is low in the first
  // step only.
  logic powered = 1'b0;

  always_ff @(posedge step_clk) begin
    powered <= 1'b1;
  end

  always_comb begin
    if (!powered) begin
      assume (!rst_n && !ring_rst_n);
    end
  end

  // The ring's req register is cleared by the ring reset, so req is low
  // while that reset is asserted.
  if (REQ_LOW_IN_RING_RESET) begin : gen_ring_reset
    always_comb begin
      if (!ring_reset_n) begin
        assume (!req);
      end
    end
  end

  // REAL AND MUTANT
  edm_regs #(.GROUP(1), .LANES(9)) u_real (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (1'b0),
    .shift_slot      (4'b0000),
    .ring_reset_n    (ring_reset_core_n),
    .req             (req),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .ack             (real_out.ack),
    .rsp_error       (real_out.rsp_error),
    .rsp_rdata       (real_out.rsp_rdata),
    .cfg_enable      (real_out.cfg_enable),
    .cfg_shots       (real_out.cfg_shots),
    .cfg_meas_delay  (real_out.cfg_meas_delay),
    .cfg_ref_delay   (real_out.cfg_ref_delay),
    .cfg_meas_offset (real_out.cfg_meas_offset),
    .cfg_ref_offset  (real_out.cfg_ref_offset),
    .cfg_threshold   (real_out.cfg_threshold),
    .cfg_gate        (real_out.cfg_gate),
    .cfg_alpha       (real_out.cfg_alpha),
    .cfg_beta        (real_out.cfg_beta),
    .track_clear     (real_out.track_clear),
    .bist_start      (real_out.bist_start),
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
    .rb_req          (real_out.rb_req),
    .rb_addr         (real_out.rb_addr),
    .rb_ack          (rb_ack),
    .rb_rdata        (rb_rdata),
    .tmpl_req        (real_out.tmpl_req),
    .tmpl_we         (real_out.tmpl_we),
    .tmpl_addr       (real_out.tmpl_addr),
    .tmpl_wdata      (real_out.tmpl_wdata),
    .tmpl_ack        (tmpl_ack),
    .tmpl_rdata      (tmpl_rdata),
    .cmem_req        (real_out.cmem_req),
    .cmem_addr       (real_out.cmem_addr),
    .cmem_ack        (cmem_ack),
    .cmem_rdata      (cmem_rdata),
    .hist_req        (real_out.hist_req),
    .hist_addr       (real_out.hist_addr),
    .hist_ack        (hist_ack),
    .hist_rdata      (hist_rdata)
  );

  edm_regs_mutant #(.GROUP(1), .LANES(9)) u_mutant (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (1'b0),
    .shift_slot      (4'b0000),
    .ring_reset_n    (ring_reset_core_n),
    .req             (req),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .ack             (mutant_out.ack),
    .rsp_error       (mutant_out.rsp_error),
    .rsp_rdata       (mutant_out.rsp_rdata),
    .cfg_enable      (mutant_out.cfg_enable),
    .cfg_shots       (mutant_out.cfg_shots),
    .cfg_meas_delay  (mutant_out.cfg_meas_delay),
    .cfg_ref_delay   (mutant_out.cfg_ref_delay),
    .cfg_meas_offset (mutant_out.cfg_meas_offset),
    .cfg_ref_offset  (mutant_out.cfg_ref_offset),
    .cfg_threshold   (mutant_out.cfg_threshold),
    .cfg_gate        (mutant_out.cfg_gate),
    .cfg_alpha       (mutant_out.cfg_alpha),
    .cfg_beta        (mutant_out.cfg_beta),
    .track_clear     (mutant_out.track_clear),
    .bist_start      (mutant_out.bist_start),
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
    .rb_req          (mutant_out.rb_req),
    .rb_addr         (mutant_out.rb_addr),
    .rb_ack          (rb_ack),
    .rb_rdata        (rb_rdata),
    .tmpl_req        (mutant_out.tmpl_req),
    .tmpl_we         (mutant_out.tmpl_we),
    .tmpl_addr       (mutant_out.tmpl_addr),
    .tmpl_wdata      (mutant_out.tmpl_wdata),
    .tmpl_ack        (tmpl_ack),
    .tmpl_rdata      (tmpl_rdata),
    .cmem_req        (mutant_out.cmem_req),
    .cmem_addr       (mutant_out.cmem_addr),
    .cmem_ack        (cmem_ack),
    .cmem_rdata      (cmem_rdata),
    .hist_req        (mutant_out.hist_req),
    .hist_addr       (mutant_out.hist_addr),
    .hist_ack        (hist_ack),
    .hist_rdata      (hist_rdata)
  );

  // EVERY OUTPUT EQUAL
  always_comb begin
    assert (real_out == mutant_out);
  end

  // REACHED STATES
  // The mutated register must differ out of reset, and an abort must meet
  // an access, or the proof says nothing.
  always_comb begin
    cover (u_real.armed != u_mutant.armed && ring_reset_n && rst_n);
    cover (u_real.abort && u_real.state != 2'd0);
    cover (real_out.ack && real_out.cfg_threshold == 32'h0000_0005);
  end

endmodule
