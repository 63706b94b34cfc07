// Memory BIST sequencer of release 1.4 against its mutant 29, from power-up through reset.
module miter_29 #(
  parameter bit BIST_MODE_SYNCHRONIZED = 1'b1
) (
  input  logic       clk,
  input  logic       step_clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       bist_mode_pin,
  input  logic [8:0] bist_fail
);

  typedef struct packed {
    logic       bist_en;
    logic       bist_we;
    logic       bist_re;
    logic [9:0] bist_addr;
    logic       bist_bg;
    logic       busy;
    logic       done;
    logic [8:0] fail;
  } bist_out_t;

  bist_out_t real_out;
  bist_out_t mutant_out;

  logic bist_mode;

  // ASSUMPTIONS
  // The unit starts in reset. The script moves this register to the global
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

  // The pin reaches the unit through the core's synchronizer, which is reset
  // with the unit, so bist_mode is low in reset and for two clocks after it.
  if (BIST_MODE_SYNCHRONIZED) begin : gen_sync
    edm_sync #(.GROUP(0)) u_sync_bist_mode (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (1'b0),
      .shift_slot (4'b0000),
      .data_in    (bist_mode_pin),
      .data_out   (bist_mode)
    );
  end else begin : gen_free_mode
    assign bist_mode = bist_mode_pin;
  end

  // A macro wrapper gives a fail pulse only four clocks after a BIST read,
  // and the last read lies before DRAIN, so no pulse arrives while the gate
  // is shut. The unit's own gate check asserts the same.
  always_comb begin
    if (rst_n && !u_real.active) begin
      assume (bist_fail == '0);
    end
  end

  // REAL AND MUTANT
  edm_bist #(.GROUP(1)) u_real (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .shift_slot (4'b0000),
    .start      (start),
    .bist_mode  (bist_mode),
    .bist_en    (real_out.bist_en),
    .bist_we    (real_out.bist_we),
    .bist_re    (real_out.bist_re),
    .bist_addr  (real_out.bist_addr),
    .bist_bg    (real_out.bist_bg),
    .bist_fail  (bist_fail),
    .busy       (real_out.busy),
    .done       (real_out.done),
    .fail       (real_out.fail)
  );

  edm_bist_mutant #(.GROUP(1)) u_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .shift_slot (4'b0000),
    .start      (start),
    .bist_mode  (bist_mode),
    .bist_en    (mutant_out.bist_en),
    .bist_we    (mutant_out.bist_we),
    .bist_re    (mutant_out.bist_re),
    .bist_addr  (mutant_out.bist_addr),
    .bist_bg    (mutant_out.bist_bg),
    .bist_fail  (bist_fail),
    .busy       (mutant_out.busy),
    .done       (mutant_out.done),
    .fail       (mutant_out.fail)
  );

  // EVERY OUTPUT EQUAL
  always_comb begin
    assert (real_out == mutant_out);
  end

  // REACHED STATES
  // The mutated register must differ out of reset and open the mutant's gate
  // alone, and the pin must start a run after that, or the proof says nothing.
  logic differed = 1'b0;

  always_ff @(posedge step_clk) begin
    if (rst_n && u_real.bist_mode_q != u_mutant.bist_mode_q) begin
      differed <= 1'b1;
    end
  end

  always_comb begin
    cover (rst_n && u_real.bist_mode_q != u_mutant.bist_mode_q);
    cover (rst_n && u_mutant.active && !u_real.active);
    cover (differed && u_real.run && !start);
  end

endmodule
