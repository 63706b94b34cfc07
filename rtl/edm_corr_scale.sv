// Scaling of a bin to a lane sample by the candidate exponent, rounded and saturated.
module edm_corr_scale #(
  parameter int GROUP = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [3:0]         shift_slot,

  input  logic               valid,
  input  logic signed [31:0] value,
  input  logic [4:0]         exponent,
  input  logic               zero,

  output logic signed [9:0]  sample
);

  logic clk_stage;

  logic signed [31:0] shifted;
  logic               round;
  logic signed [32:0] rounded;
  logic signed [32:0] scaled;

  edm_clock_gate #(.GROUP(GROUP)) u_gate_stage (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (valid),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_stage)
  );

  // SHIFT STAGE
  // The shift stops one place short, and the last place is taken with the rounding
  // add, so no intermediate value overflows.
  always_ff @(posedge clk_stage or negedge rst_n) begin
    if (!rst_n) begin
      shifted <= '0;
      round   <= 1'b0;
    end else if (zero) begin
      shifted <= '0;
      round   <= 1'b0;
    end else if (exponent == 5'd0) begin
      shifted <= value;
      round   <= 1'b0;
    end else begin
      shifted <= value >>> (exponent - 5'd1);
      round   <= 1'b1;
    end
  end

  // ROUND AND SATURATE
  assign rounded = 33'(shifted) + 33'sd1;
  assign scaled  = round ? (rounded >>> 1) : 33'(shifted);

  always_comb begin
    if (scaled > 33'sd511) begin
      sample = 10'sd511;
    end else if (scaled < -33'sd512) begin
      sample = -10'sd512;
    end else begin
      sample = scaled[9:0];
    end
  end

endmodule
