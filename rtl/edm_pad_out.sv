// Output pad of the signal ring, sized for the 10 pF board load.
module edm_pad_out (
  input  logic core,
  output logic pad
);

  sg13g2_IOPadOut30mA u_cell (
    .c2p (core),
    .pad (pad)
  );

endmodule
