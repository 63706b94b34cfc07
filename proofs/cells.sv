// Models of the kit's clock gate and mux for the property checks.
module sg13g2_lgcp_1 (
  input  logic CLK,
  input  logic GATE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_mux2_1 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule
