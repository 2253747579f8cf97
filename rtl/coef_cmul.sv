// Pipelined complex multiplier with an optional conjugate on the second operand.
module coef_cmul (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               enable,
  input  logic [31:0]        a,          // {Q, I}
  input  logic [31:0]        b,          // {Q, I}
  input  logic               conj,
  output logic signed [32:0] re,
  output logic signed [32:0] im
);

  // CLOCK GATE
  logic enabled_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (enabled_clk)
  );

  // OPERANDS
  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;
  logic               conj_op;

  always_ff @(posedge enabled_clk) begin
    a_i     <= a[15:0];
    a_q     <= a[31:16];
    b_i     <= b[15:0];
    b_q     <= b[31:16];
    conj_op <= conj;
  end

  // PRODUCTS
  // Each 16x16 product has its own stage between two registers.
  logic signed [31:0] product_ii;
  logic signed [31:0] product_qq;
  logic signed [31:0] product_iq;
  logic signed [31:0] product_qi;
  logic               conj_product;

  always_ff @(posedge enabled_clk) begin
    product_ii   <= a_i * b_i;
    product_qq   <= a_q * b_q;
    product_iq   <= a_i * b_q;
    product_qi   <= a_q * b_i;
    conj_product <= conj_op;
  end

  // SUMS
  always_ff @(posedge enabled_clk) begin
    if (conj_product) begin
      re <= 33'(product_ii) + 33'(product_qq);
      im <= 33'(product_qi) - 33'(product_iq);
    end else begin
      re <= 33'(product_ii) - 33'(product_qq);
      im <= 33'(product_iq) + 33'(product_qi);
    end
  end

endmodule
