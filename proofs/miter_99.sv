// Accumulator of release 1.5 against its mutant 99, which also reads on the first shot of a frame.
module miter_99 #(
  parameter bit START_IN_RESET                = 1'b1,
  parameter bit PROCESSING_READS_OTHER_BUFFER = 1'b1,
  parameter bit BIST_STROBES_ENABLED          = 1'b1,
  parameter bit BIST_APART                    = 1'b1
) (
  input  logic        clk,
  input  logic        step_clk,
  input  logic        rst_n,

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
  input  logic        rb_req,
  input  logic [12:0] rb_addr,

  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [9:0]  bist_addr,
  input  logic        bist_bg,

  input  logic [1:0][63:0] meas_data,
  input  logic [1:0][63:0] mutant_only_data,
  input  logic [1:0][31:0] ref_data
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

  // Access that a macro carries out, after its BIST multiplexer
  typedef struct packed {
    logic        read;
    logic        write;
    logic [9:0]  address;
    logic [63:0] data;
    logic [63:0] mask;
  } access_t;

  accum_out_t real_out;
  accum_out_t mutant_out;

  access_t [1:0] real_access;
  access_t [1:0] mutant_access;
  logic    [1:0] output_differs = 2'b00;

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

  // The peak search and the correlator read the buffer that is not filling,
  // so no processing read meets a sample entering its buffer.
  if (PROCESSING_READS_OTHER_BUFFER) begin : gen_processing
    always_comb begin
      if (rst_n && pr_meas_en && meas_valid) begin
        assume (proc_buf != u_real.sample_buffer);
      end
    end
  end

  // The BIST sequencer raises its strobes only with bist_en.
  if (BIST_STROBES_ENABLED) begin : gen_bist_strobes
    always_comb begin
      if (rst_n && !bist_en) begin
        assume (!bist_we && !bist_re);
      end
    end
  end

  // BIST starts only while the units are idle, so no functional access of
  // the real design meets an open BIST enable, as the wrapper's port check
  // asserts.
  if (BIST_APART) begin : gen_bist_apart
    always_comb begin
      if (rst_n && (bist_en || u_real.u_meas_b0.bist_en_q)) begin
        assume (!u_real.meas_rd_en[0] && !u_real.meas_wr_en[0]);
        assume (!u_real.u_meas_b0.read_q && !u_real.u_meas_b0.write_q);
      end
      if (rst_n && (bist_en || u_real.u_meas_b1.bist_en_q)) begin
        assume (!u_real.meas_rd_en[1] && !u_real.meas_wr_en[1]);
        assume (!u_real.u_meas_b1.read_q && !u_real.u_meas_b1.write_q);
      end
    end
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

  // MEASUREMENT MACRO ACCESSES
  // The mutant makes reads that the real design does not, so its macro pins
  // differ. Each access is taken after the BIST multiplexer, as the kit's
  // model selects it.
  function automatic access_t macro_access(
    input logic        men,
    input logic        wen,
    input logic        ren,
    input logic [9:0]  address,
    input logic [63:0] data,
    input logic [63:0] mask,
    input logic        bist_enable,
    input logic        bist_men,
    input logic        bist_wen,
    input logic        bist_ren,
    input logic [9:0]  bist_address,
    input logic [63:0] bist_data,
    input logic [63:0] bist_mask
  );
    access_t access;
    if (bist_enable) begin
      access.read    = bist_men & bist_ren;
      access.write   = bist_men & bist_wen;
      access.address = bist_address;
      access.data    = bist_data;
      access.mask    = bist_mask;
    end else begin
      access.read    = men & ren;
      access.write   = men & wen;
      access.address = address;
      access.data    = data;
      access.mask    = mask;
    end
    if (!access.read && !access.write) begin
      access.address = '0;
    end
    if (!access.write) begin
      access.data = '0;
      access.mask = '0;
    end
    return access;
  endfunction

  assign real_access[0] = macro_access(
    u_real.u_meas_b0.u_macro.A_MEN, u_real.u_meas_b0.u_macro.A_WEN, u_real.u_meas_b0.u_macro.A_REN,
    u_real.u_meas_b0.u_macro.A_ADDR, u_real.u_meas_b0.u_macro.A_DIN, u_real.u_meas_b0.u_macro.A_BM,
    u_real.u_meas_b0.u_macro.A_BIST_EN, u_real.u_meas_b0.u_macro.A_BIST_MEN,
    u_real.u_meas_b0.u_macro.A_BIST_WEN, u_real.u_meas_b0.u_macro.A_BIST_REN,
    u_real.u_meas_b0.u_macro.A_BIST_ADDR, u_real.u_meas_b0.u_macro.A_BIST_DIN,
    u_real.u_meas_b0.u_macro.A_BIST_BM);

  assign real_access[1] = macro_access(
    u_real.u_meas_b1.u_macro.A_MEN, u_real.u_meas_b1.u_macro.A_WEN, u_real.u_meas_b1.u_macro.A_REN,
    u_real.u_meas_b1.u_macro.A_ADDR, u_real.u_meas_b1.u_macro.A_DIN, u_real.u_meas_b1.u_macro.A_BM,
    u_real.u_meas_b1.u_macro.A_BIST_EN, u_real.u_meas_b1.u_macro.A_BIST_MEN,
    u_real.u_meas_b1.u_macro.A_BIST_WEN, u_real.u_meas_b1.u_macro.A_BIST_REN,
    u_real.u_meas_b1.u_macro.A_BIST_ADDR, u_real.u_meas_b1.u_macro.A_BIST_DIN,
    u_real.u_meas_b1.u_macro.A_BIST_BM);

  assign mutant_access[0] = macro_access(
    u_mutant.u_meas_b0.u_macro.A_MEN, u_mutant.u_meas_b0.u_macro.A_WEN, u_mutant.u_meas_b0.u_macro.A_REN,
    u_mutant.u_meas_b0.u_macro.A_ADDR, u_mutant.u_meas_b0.u_macro.A_DIN, u_mutant.u_meas_b0.u_macro.A_BM,
    u_mutant.u_meas_b0.u_macro.A_BIST_EN, u_mutant.u_meas_b0.u_macro.A_BIST_MEN,
    u_mutant.u_meas_b0.u_macro.A_BIST_WEN, u_mutant.u_meas_b0.u_macro.A_BIST_REN,
    u_mutant.u_meas_b0.u_macro.A_BIST_ADDR, u_mutant.u_meas_b0.u_macro.A_BIST_DIN,
    u_mutant.u_meas_b0.u_macro.A_BIST_BM);

  assign mutant_access[1] = macro_access(
    u_mutant.u_meas_b1.u_macro.A_MEN, u_mutant.u_meas_b1.u_macro.A_WEN, u_mutant.u_meas_b1.u_macro.A_REN,
    u_mutant.u_meas_b1.u_macro.A_ADDR, u_mutant.u_meas_b1.u_macro.A_DIN, u_mutant.u_meas_b1.u_macro.A_BM,
    u_mutant.u_meas_b1.u_macro.A_BIST_EN, u_mutant.u_meas_b1.u_macro.A_BIST_MEN,
    u_mutant.u_meas_b1.u_macro.A_BIST_WEN, u_mutant.u_meas_b1.u_macro.A_BIST_REN,
    u_mutant.u_meas_b1.u_macro.A_BIST_ADDR, u_mutant.u_meas_b1.u_macro.A_BIST_DIN,
    u_mutant.u_meas_b1.u_macro.A_BIST_BM);

  // SHARED MACRO CONTENTS
  // The macros have no array here. Both arrays stay equal while every write
  // is equal, as asserted below, so a read that both designs make of one word
  // in one cycle gives both the same free data. A read of the mutant alone
  // gives it data of its own until both read together again, because the
  // kit's model holds its output between reads.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (real_access[b].read || mutant_access[b].read) begin
        output_differs[b] <= !(real_access[b].read && mutant_access[b] == real_access[b]);
      end
    end
  end

  assign u_real.u_meas_b0.u_macro.read_data   = meas_data[0];
  assign u_mutant.u_meas_b0.u_macro.read_data = output_differs[0] ? mutant_only_data[0] : meas_data[0];
  assign u_real.u_meas_b1.u_macro.read_data   = meas_data[1];
  assign u_mutant.u_meas_b1.u_macro.read_data = output_differs[1] ? mutant_only_data[1] : meas_data[1];
  assign u_real.u_ref_b0.u_macro.read_data    = ref_data[0];
  assign u_mutant.u_ref_b0.u_macro.read_data  = ref_data[0];
  assign u_real.u_ref_b1.u_macro.read_data    = ref_data[1];
  assign u_mutant.u_ref_b1.u_macro.read_data  = ref_data[1];

  // The mutant may add reads, but every write and every read of the real
  // design must be its own as well.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (real_access[b].read || real_access[b].write) begin
        assert (mutant_access[b] == real_access[b]);
      end
      if (mutant_access[b].write) begin
        assert (mutant_access[b] == real_access[b]);
      end
    end
    assert (u_mutant.u_ref_b0.u_macro.port_inputs == u_real.u_ref_b0.u_macro.port_inputs);
    assert (u_mutant.u_ref_b1.u_macro.port_inputs == u_real.u_ref_b1.u_macro.port_inputs);
  end

  // EVERY OUTPUT EQUAL
  always_comb begin
    assert (real_out == mutant_out);
  end

  // REACHED STATES
  // The mutant must read on a first shot, that read must hold the port while
  // a processing read runs on the other buffer, and its word must reach the
  // write of the pair, or the proof says nothing.
  always_comb begin
    cover (rst_n && mutant_access[0].read && !real_access[0].read);
    cover (rst_n && mutant_access[1].read && !real_access[1].read && real_access[0].read);
    cover (rst_n && u_real.meas_accum_write && u_real.meas_stage_first[3]
           && u_real.meas_rd_data[u_real.pair_buffer] != u_mutant.meas_rd_data[u_real.pair_buffer]);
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
