// Two-stage synchronizer for a single-bit signal from another clock domain.
module edm_sync #(
  parameter int GROUP       = 0,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [3:0] shift_slot,
  input  logic       data_in,
  output logic       data_out
);

  logic clk_sync;
  logic u_stage1;
  logic u_stage2;

  edm_clock_gate #(.GROUP(GROUP)) u_gate (
    .clk        (clk),
    .rst_n      (rst_n),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .shift_slot (shift_slot),
    .gated_clk  (clk_sync)
  );

  always_ff @(posedge clk_sync or negedge rst_n) begin
    if (!rst_n) begin
      u_stage1 <= RESET_VALUE;
      u_stage2 <= RESET_VALUE;
    end else begin
      u_stage1 <= data_in;
      u_stage2 <= u_stage1;
    end
  end

  assign data_out = u_stage2;

endmodule
