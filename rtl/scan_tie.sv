// Placeholder driver for a scan chain end until the chains are stitched.
module scan_tie (
  output logic low
);

  // Kept so that the stitch finds the pin it must move to the chain's last flop.
  (* keep *) sg13g2_tielo u_cell (
    .L_LO (low)
  );

endmodule
