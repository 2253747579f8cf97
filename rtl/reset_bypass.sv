// Test-mode bypass that hands a domain reset to the rst_n pad.
module reset_bypass (
  input  logic functional_n,
  input  logic pad_n,
  input  logic test_mode,
  output logic reset_n
);

  // A kept cell, so that synthesis cannot fold the bypass into the
  // synchronizer output and leave the raw pad on every reset pin.
  (* keep *) sg13g2_mux2_1 u_cell (
    .A0 (functional_n),
    .A1 (pad_n),
    .S  (test_mode),
    .X  (reset_n)
  );

endmodule
