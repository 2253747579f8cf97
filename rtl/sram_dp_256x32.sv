// Two-port 256x32 tap memory, read on port a and write on port b.
module sram_dp_256x32 (
  input  logic        clk,
  input  logic        a_req,
  input  logic [7:0]  a_addr,
  output logic [31:0] a_rdata,
  input  logic        b_req,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata
);

  logic [31:0] macro_dout;
  logic        read_pending;
  logic [31:0] unused_b_dout;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_req),
    .A_WEN       (1'b0),
    .A_REN       (a_req),
    .A_ADDR      (a_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_req),
    .B_WEN       (b_req),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    read_pending <= a_req;
    if (read_pending) a_rdata <= macro_dout;
  end

endmodule
