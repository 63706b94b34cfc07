// Supply pad of the ring, core or I/O, power or ground.
module edm_pad_supply #(
  parameter string SUPPLY = "vdd"
) ();

  // The cells have no signal pins, so they are kept by attribute.
  if (SUPPLY == "vdd") begin : pad
    (* keep *) sg13g2_IOPadVdd u_cell ();
  end else if (SUPPLY == "vss") begin : pad
    (* keep *) sg13g2_IOPadVss u_cell ();
  end else if (SUPPLY == "iovdd") begin : pad
    (* keep *) sg13g2_IOPadIOVdd u_cell ();
  end else begin : pad
    (* keep *) sg13g2_IOPadIOVss u_cell ();
  end

endmodule
