// Latch-based clock gate that follows the shift slot of its group in scan shift.
module edm_clock_gate #(
  parameter int GROUP         = 0,
  parameter bit OPEN_IN_RESET = 1'b1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic       scan_en,
  input  logic [3:0] shift_slot,
  output logic       gated_clk
);

  logic gate_enable;

  // The gate opens while reset is asserted, so that registers behind a closed
  // gate take their reset value at the next edge also in a simulation that
  // starts with the reset already low. Registers without reset keep it shut.
  assign gate_enable = scan_en ? shift_slot[GROUP] : (enable | (OPEN_IN_RESET & !rst_n));

  // ICG PER GROUP
  if (GROUP == 0) begin : group_0
    sg13g2_lgcp_1 u_icg (
      .CLK  (clk),
      .GATE (gate_enable),
      .GCLK (gated_clk)
    );
  end else if (GROUP == 1) begin : group_1
    sg13g2_lgcp_1 u_icg (
      .CLK  (clk),
      .GATE (gate_enable),
      .GCLK (gated_clk)
    );
  end else if (GROUP == 2) begin : group_2
    sg13g2_lgcp_1 u_icg (
      .CLK  (clk),
      .GATE (gate_enable),
      .GCLK (gated_clk)
    );
  end else begin : group_3
    sg13g2_lgcp_1 u_icg (
      .CLK  (clk),
      .GATE (gate_enable),
      .GCLK (gated_clk)
    );
  end

endmodule
