// Release number of the chip, one placed tie cell pair a bit.
module revision_code (
  output logic [7:0] revision
);

  localparam logic [7:0] RELEASE = 8'h21;

  // TIE PAIRS
  // Both cells of a pair stay placed, so a metal-only change can move a bit to the other one.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    (* keep *) sg13g2_tiehi u_high (
      .L_HI (high)
    );

    (* keep *) sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign revision[index] = RELEASE[index] ? high : low;
  end

endmodule
