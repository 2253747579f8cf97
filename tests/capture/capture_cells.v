// Flops of the synthesized netlist with a state that the reference bench can load by name.
`timescale 1ns/10ps

// Liberty ff (IQ, IQN): next_state D, clear !RESET_B, Q = IQ. Unknown clock and reset values follow the
// table of the kit's ihp_dff_r, which keeps the state only where it agrees with the data.
module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
  output Q;
  input CLK, D, RESET_B;
  reg state;

  assign Q = state;

  always @(RESET_B)
    if (RESET_B === 1'b0)
      state <= 1'b0;
    else if (RESET_B !== 1'b1 && state !== 1'b0)
      state <= 1'bx;

  always @(posedge CLK)
    if (RESET_B !== 1'b0) begin
      if (CLK === 1'b1 && (RESET_B === 1'b1 || D === 1'b0))
        state <= D;
      else if (state !== D || (RESET_B !== 1'b1 && D !== 1'b0))
        state <= 1'bx;
    end
endmodule

module sg13g2_dfrbpq_2 (Q, CLK, D, RESET_B);
  output Q;
  input CLK, D, RESET_B;
  reg state;

  assign Q = state;

  always @(RESET_B)
    if (RESET_B === 1'b0)
      state <= 1'b0;
    else if (RESET_B !== 1'b1 && state !== 1'b0)
      state <= 1'bx;

  always @(posedge CLK)
    if (RESET_B !== 1'b0) begin
      if (CLK === 1'b1 && (RESET_B === 1'b1 || D === 1'b0))
        state <= D;
      else if (state !== D || (RESET_B !== 1'b1 && D !== 1'b0))
        state <= 1'bx;
    end
endmodule
