// Pipeline stations on one self-test branch, carrying the command out and the fail bits back.
module memtest_station #(
  parameter int STAGES = 1,
  parameter int FAILS  = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [16:0]      command_in,
  output logic [16:0]      command_out,
  input  logic [FAILS-1:0] fail_in,
  output logic [FAILS-1:0] fail_out
);

  localparam int HOLD = 16;

  // CHAIN
  // Element s of each chain is the value at station s, counted from the sequencer.
  logic [16:0]      command_chain [STAGES + 1];
  logic [FAILS-1:0] fail_chain [STAGES + 1];

  assign command_chain[0]   = command_in;
  assign fail_chain[STAGES] = fail_in;
  assign command_out        = command_chain[STAGES];
  assign fail_out           = fail_chain[0];

  // STATIONS
  // A station's gate is open while the hold enters or leaves it, which
  // outlasts the last fail bit of a test on its way back.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [16:0]      command_q;
    logic [FAILS-1:0] fail_q;
    logic             station_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (command_chain[stage][HOLD] | command_q[HOLD]),
      .test_enable (scan_en),
      .gated_clk   (station_clk)
    );

    always_ff @(posedge station_clk or negedge rst_n) begin
      if (!rst_n) begin
        command_q <= 17'd0;
        fail_q    <= '0;
      end else begin
        command_q <= command_chain[stage];
        fail_q    <= fail_chain[stage + 1];
      end
    end

    assign command_chain[stage + 1] = command_q;
    assign fail_chain[stage]        = fail_q;
  end

endmodule
