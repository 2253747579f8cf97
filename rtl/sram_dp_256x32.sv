// Two-port 256x32 tap memory, read on port a and write on port b, with the self-test pins of both ports.
module sram_dp_256x32 (
  input  logic        clk,
  input  logic        hold,
  input  logic        a_req,
  input  logic [7:0]  a_addr,
  output logic [31:0] a_rdata,
  input  logic        b_req,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata,
  input  logic        a_bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [7:0]  a_bist_addr,
  input  logic [31:0] a_bist_din,
  input  logic [31:0] a_bist_bm,
  input  logic        b_bist_en,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [7:0]  b_bist_addr,
  input  logic [31:0] b_bist_din,
  input  logic [31:0] b_bist_bm
);

  logic [31:0] macro_dout;
  logic        read_pending;
  logic [31:0] b_dout;
  logic        b_read_pending;
  logic        a_access;
  logic        b_access;

  // The self-test holds every functional request low around its run.
  assign a_access = a_req & ~hold;
  assign b_access = b_req & ~hold;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_access),
    .A_WEN       (1'b0),
    .A_REN       (a_access),
    .A_ADDR      (a_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (32'd0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (a_bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   (a_bist_bm),
    .B_CLK       (clk),
    .B_MEN       (b_access),
    .B_WEN       (b_access),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (b_bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   (b_bist_bm)
  );

  // OUTPUT REGISTERS
  // Port B is read only by the self-test.
  always_ff @(posedge clk) begin
    read_pending   <= a_access | (a_bist_men & a_bist_ren);
    b_read_pending <= b_bist_men & b_bist_ren;
    if (read_pending) a_rdata <= macro_dout;
    if (b_read_pending) b_rdata <= b_dout;
  end

endmodule
