// Accumulator of release 1.5 against its mutant 103, with the register file that issues the ring reads.
module miter_103 #(
  parameter bit START_IN_RESET           = 1'b1,
  parameter bit READS_FROM_REGISTER_FILE = 1'b1
) (
  input  logic        clk,
  input  logic        step_clk,
  input  logic        rst_n,

  input  logic        ring_reset_core_n,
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
  input  logic        tmpl_ack,
  input  logic [15:0] tmpl_rdata,
  input  logic        cmem_ack,
  input  logic [31:0] cmem_rdata,
  input  logic        hist_ack,
  input  logic [31:0] hist_rdata,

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
  input  logic        pr_ref_en,
  input  logic [7:0]  pr_ref_addr,

  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [9:0]  bist_addr,
  input  logic        bist_bg,

  input  logic [1:0][63:0] meas_data,
  input  logic [1:0][31:0] ref_data,

  input  logic        free_rb_req,
  input  logic [12:0] free_rb_addr
);

  typedef struct packed {
    logic [31:0] pr_meas_even;
    logic [31:0] pr_meas_odd;
    logic [31:0] pr_ref_data;
    logic        rb_ack;
    logic [31:0] rb_rdata;
    logic [3:0]  bist_fail_meas;
    logic [1:0]  bist_fail_ref;
  } accum_out_t;

  accum_out_t real_out;
  accum_out_t mutant_out;

  logic        rb_req;
  logic [12:0] rb_addr;

  // ASSUMPTIONS
  // The core starts in reset. The script moves this register to the global
  // clock of the proof, so it is low in the first step only.
  logic powered = 1'b0;

  always_ff @(posedge step_clk) begin
    powered <= 1'b1;
  end

  if (START_IN_RESET) begin : gen_reset
    always_comb begin
      if (!powered) begin
        assume (!rst_n);
      end
    end
  end

  // RING READS
  // One register file serves both accumulators and takes the real one's
  // answers. The proof shows them equal to the mutant's.
  if (READS_FROM_REGISTER_FILE) begin : gen_regs
    edm_regs #(.GROUP(1), .LANES(9)) u_regs (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
      .shift_slot      (4'b0000),
      .ring_reset_n    (ring_reset_core_n),
      .req             (req),
      .cmd_write       (cmd_write),
      .cmd_addr        (cmd_addr),
      .cmd_wdata       (cmd_wdata),
      .ack             (),
      .rsp_error       (),
      .rsp_rdata       (),
      .cfg_enable      (),
      .cfg_shots       (),
      .cfg_meas_delay  (),
      .cfg_ref_delay   (),
      .cfg_meas_offset (),
      .cfg_ref_offset  (),
      .cfg_threshold   (),
      .cfg_gate        (),
      .cfg_alpha       (),
      .cfg_beta        (),
      .track_clear     (),
      .bist_start      (),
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
      .rb_ack          (real_out.rb_ack),
      .rb_rdata        (real_out.rb_rdata),
      .tmpl_req        (),
      .tmpl_we         (),
      .tmpl_addr       (),
      .tmpl_wdata      (),
      .tmpl_ack        (tmpl_ack),
      .tmpl_rdata      (tmpl_rdata),
      .cmem_req        (),
      .cmem_addr       (),
      .cmem_ack        (cmem_ack),
      .cmem_rdata      (cmem_rdata),
      .hist_req        (),
      .hist_addr       (),
      .hist_ack        (hist_ack),
      .hist_rdata      (hist_rdata)
    );
  end else begin : gen_free_reads
    assign rb_req  = free_rb_req;
    assign rb_addr = free_rb_addr;
  end

  // REAL AND MUTANT
  edm_accum u_real (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .shift_slot     (4'b0000),
    .meas_valid     (meas_valid),
    .meas_first     (meas_first),
    .meas_bin       (meas_bin),
    .meas_sample    (meas_sample),
    .ref_valid      (ref_valid),
    .ref_first      (ref_first),
    .ref_bin        (ref_bin),
    .ref_sample     (ref_sample),
    .fill_buf       (fill_buf),
    .proc_buf       (proc_buf),
    .pr_meas_en     (pr_meas_en),
    .pr_meas_addr   (pr_meas_addr),
    .pr_meas_even   (real_out.pr_meas_even),
    .pr_meas_odd    (real_out.pr_meas_odd),
    .pr_ref_en      (pr_ref_en),
    .pr_ref_addr    (pr_ref_addr),
    .pr_ref_data    (real_out.pr_ref_data),
    .rb_req         (rb_req),
    .rb_addr        (rb_addr),
    .rb_ack         (real_out.rb_ack),
    .rb_rdata       (real_out.rb_rdata),
    .bist_en        (bist_en),
    .bist_we        (bist_we),
    .bist_re        (bist_re),
    .bist_addr      (bist_addr),
    .bist_bg        (bist_bg),
    .bist_fail_meas (real_out.bist_fail_meas),
    .bist_fail_ref  (real_out.bist_fail_ref)
  );

  edm_accum_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .shift_slot     (4'b0000),
    .meas_valid     (meas_valid),
    .meas_first     (meas_first),
    .meas_bin       (meas_bin),
    .meas_sample    (meas_sample),
    .ref_valid      (ref_valid),
    .ref_first      (ref_first),
    .ref_bin        (ref_bin),
    .ref_sample     (ref_sample),
    .fill_buf       (fill_buf),
    .proc_buf       (proc_buf),
    .pr_meas_en     (pr_meas_en),
    .pr_meas_addr   (pr_meas_addr),
    .pr_meas_even   (mutant_out.pr_meas_even),
    .pr_meas_odd    (mutant_out.pr_meas_odd),
    .pr_ref_en      (pr_ref_en),
    .pr_ref_addr    (pr_ref_addr),
    .pr_ref_data    (mutant_out.pr_ref_data),
    .rb_req         (rb_req),
    .rb_addr        (rb_addr),
    .rb_ack         (mutant_out.rb_ack),
    .rb_rdata       (mutant_out.rb_rdata),
    .bist_en        (bist_en),
    .bist_we        (bist_we),
    .bist_re        (bist_re),
    .bist_addr      (bist_addr),
    .bist_bg        (bist_bg),
    .bist_fail_meas (mutant_out.bist_fail_meas),
    .bist_fail_ref  (mutant_out.bist_fail_ref)
  );

  // SHARED MACRO CONTENTS
  // The macros have no array here, so both designs read the same free data,
  // which is sound while the pins of the two stay equal, as asserted below.
  assign u_real.u_meas_b0.u_macro.read_data   = meas_data[0];
  assign u_mutant.u_meas_b0.u_macro.read_data = meas_data[0];
  assign u_real.u_meas_b1.u_macro.read_data   = meas_data[1];
  assign u_mutant.u_meas_b1.u_macro.read_data = meas_data[1];
  assign u_real.u_ref_b0.u_macro.read_data    = ref_data[0];
  assign u_mutant.u_ref_b0.u_macro.read_data  = ref_data[0];
  assign u_real.u_ref_b1.u_macro.read_data    = ref_data[1];
  assign u_mutant.u_ref_b1.u_macro.read_data  = ref_data[1];

  always_comb begin
    assert (u_mutant.u_meas_b0.u_macro.port_inputs == u_real.u_meas_b0.u_macro.port_inputs);
    assert (u_mutant.u_meas_b1.u_macro.port_inputs == u_real.u_meas_b1.u_macro.port_inputs);
    assert (u_mutant.u_ref_b0.u_macro.port_inputs == u_real.u_ref_b0.u_macro.port_inputs);
    assert (u_mutant.u_ref_b1.u_macro.port_inputs == u_real.u_ref_b1.u_macro.port_inputs);
  end

  // EVERY OUTPUT EQUAL
  always_comb begin
    assert (real_out == mutant_out);
  end

  // REACHED STATES
  // The mutated register must differ while a ring read is in flight, which
  // takes an abort, and a read must wait for a pipeline, or the proof says
  // nothing.
  always_comb begin
    cover (u_real.ring_busy && u_real.ring_is_ref != u_mutant.ring_is_ref);
    cover (rb_req && !u_real.ring_busy && !u_real.pipelines_empty);
    cover (real_out.rb_ack && rb_addr[12]);
  end

endmodule

// SINGLE-PORT 1024X64 PORT MODEL
module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0]  read_data;
  logic [283:0] port_inputs;

  assign port_inputs = {
    A_MEN,
    A_WEN,
    A_REN,
    A_ADDR,
    A_DIN,
    A_DLY,
    A_BM,
    A_BIST_EN,
    A_BIST_MEN,
    A_BIST_WEN,
    A_BIST_REN,
    A_BIST_ADDR,
    A_BIST_DIN,
    A_BIST_BM
  };

  assign A_DOUT = read_data;

endmodule
