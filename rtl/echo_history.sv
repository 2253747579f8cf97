// Transmit sample history of one mode for the echo lanes.
module echo_history #(
  parameter int ECHO_TAPS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_load,
  input  logic [13:0] sample,
  input  logic [4:0]  read_index_a,
  input  logic [4:0]  read_index_b,
  output logic [13:0] read_sample_a,
  output logic [13:0] read_sample_b
);

  // Depth covers the echo taps, the extra entry the update lane reads one cycle after the last
  // tap, and the one-entry offset of the lanes that cross modes.
  localparam int DEPTH = ECHO_TAPS + 2;

  logic [13:0] samples [DEPTH];
  logic        shift_clk;

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (sample_load),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < DEPTH; entry++) samples[entry] <= 14'd0;
    end else begin
      samples[0] <= sample;
      for (int entry = 1; entry < DEPTH; entry++) samples[entry] <= samples[entry - 1];
    end
  end

  assign read_sample_a = read_index_a < 5'(DEPTH) ? samples[read_index_a] : 14'd0;
  assign read_sample_b = read_index_b < 5'(DEPTH) ? samples[read_index_b] : 14'd0;

endmodule
