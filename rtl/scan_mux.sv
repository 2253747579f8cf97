// Pad-side multiplexer that puts a scan chain end onto a functional output.
module scan_mux (
  input  logic functional,
  input  logic chain_end,
  input  logic test_mode,
  output logic pad_data
);

  // The flow rewires chain_end to the last flop of the chain, so the cell
  // must survive synthesis although its input is a constant in the RTL.
  (* keep *) sg13g2_mux2_1 u_cell (
    .A0 (functional),
    .A1 (chain_end),
    .S  (test_mode),
    .X  (pad_data)
  );

endmodule
