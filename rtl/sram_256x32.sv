// Single-port 256x32 bit table memory with a registered read port and the self-test pins.
module sram_256x32 (
  input  logic        clk,
  input  logic        hold,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] bm,
  output logic [31:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm
);

  logic [31:0] macro_dout;
  logic        read_pending;
  logic        access;

  // The self-test holds every functional request low around its run.
  assign access = req & ~hold;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (access),
    .A_WEN       (access & we),
    .A_REN       (access & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    read_pending <= (access & ~we) | (bist_men & bist_ren);
    if (read_pending) rdata <= macro_dout;
  end

endmodule
