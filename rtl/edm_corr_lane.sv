// One correlator lane with its sample stages, 16x10 multiply and 40-bit accumulator.
module edm_corr_lane #(
  parameter int GROUP = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [3:0]         shift_slot,

  input  logic signed [15:0] tap,
  input  logic signed [9:0]  sample_in,
  input  logic signed [9:0]  preload_in,
  input  logic        [31:0] result_in,

  input  logic               shift,          // take sample_in
  input  logic               load,           // take the own preload sample
  input  logic               preload_shift,
  input  logic               multiply,
  input  logic               accumulate,
  input  logic               first,          // start a new sum
  input  logic               capture,
  input  logic               unload,

  output logic signed [9:0]  sample_out,
  output logic signed [9:0]  preload_out,
  output logic        [31:0] result_out
);

  logic clk_sample;
  logic clk_preload;
  logic clk_product;
  logic clk_sum;
  logic clk_result;

  logic signed [9:0]  sample;
  logic signed [9:0]  preload;
  logic signed [25:0] product;
  logic signed [39:0] sum;
  logic        [31:0] result;

  // CLOCK GATES
  edm_clock_gate #(.GROUP(GROUP)) u_gate_sample (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (shift | load),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_sample)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_preload (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (preload_shift),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_preload)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_product (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (multiply),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_product)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_sum (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (accumulate),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_sum)
  );

  edm_clock_gate #(.GROUP(GROUP)) u_gate_result (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (capture | unload),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_result)
  );

  // DELAY STAGES
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else if (load) begin
      sample <= preload;
    end else begin
      sample <= sample_in;
    end
  end

  always_ff @(posedge clk_preload or negedge rst_n) begin
    if (!rst_n) begin
      preload <= '0;
    end else begin
      preload <= preload_in;
    end
  end

  assign sample_out  = sample;
  assign preload_out = preload;

  // MULTIPLY
  always_ff @(posedge clk_product or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= tap * sample;
    end
  end

  // ACCUMULATE
  always_ff @(posedge clk_sum or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (first) begin
      sum <= 40'(product);
    end else begin
      sum <= sum + 40'(product);
    end
  end

  // RESULT CHAIN
  always_ff @(posedge clk_result or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else if (capture) begin
      result <= sum[31:0];
    end else begin
      result <= result_in;
    end
  end

  assign result_out = result;

endmodule
