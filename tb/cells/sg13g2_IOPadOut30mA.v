// Simulation model of the kit's 30 mA output pad, with the signal pins of its Liberty view.
module sg13g2_IOPadOut30mA (
  input  wire c2p,
  output wire pad
);

  assign pad = c2p;

endmodule
