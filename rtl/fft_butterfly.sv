// Pipelined radix-2 DIF butterfly with one complex multiplier.
module fft_butterfly (
  input  logic        clk,
  input  logic        advance,
  input  logic        inverse,
  input  logic [31:0] a,          // Q [31:16], I [15:0]
  input  logic [31:0] b,
  input  logic [7:0]  k,
  input  logic        scale,
  output logic [31:0] a_out,
  output logic [31:0] b_out
);

  // SUM AND DIFFERENCE
  function automatic logic signed [15:0] prescale(input logic signed [16:0] value, input logic halve);
    logic signed [16:0] shifted;
    shifted = halve ? 17'((18'(value) + 18'sd1) >>> 1) : value;
    if (shifted > 17'sd32767)
      return 16'sh7fff;
    else if (shifted < -17'sd32768)
      return 16'sh8000;
    else
      return shifted[15:0];
  endfunction

  logic signed [15:0] a_i, a_q, b_i, b_q;

  assign a_i = a[15:0];
  assign a_q = a[31:16];
  assign b_i = b[15:0];
  assign b_q = b[31:16];

  logic signed [15:0] sum_i_x1, sum_q_x1, diff_i_x1, diff_q_x1;

  always_ff @(posedge clk) begin
    if (advance) begin
      sum_i_x1  <= prescale(17'(a_i) + 17'(b_i), scale);
      sum_q_x1  <= prescale(17'(a_q) + 17'(b_q), scale);
      diff_i_x1 <= prescale(17'(a_i) - 17'(b_i), scale);
      diff_q_x1 <= prescale(17'(a_q) - 17'(b_q), scale);
    end
  end

  // TWIDDLE
  // W^k = cos - j sin. Only sine values of the first quarter are stored, so each part is a mirrored look-up.
  logic        second_quarter;
  logic [7:0]  cos_index, sin_index;
  logic [14:0] cos_value, sin_value;

  assign second_quarter = k[7];
  assign cos_index      = second_quarter ? {1'b0, k[6:0]} : 8'd128 - {1'b0, k[6:0]};
  assign sin_index      = second_quarter ? 8'd128 - {1'b0, k[6:0]} : {1'b0, k[6:0]};

  fft_twiddle_rom u_cos_rom (
    .index (cos_index),
    .value (cos_value)
  );

  fft_twiddle_rom u_sin_rom (
    .index (sin_index),
    .value (sin_value)
  );

  logic signed [15:0] w_real_x1, w_imag_x1;

  always_ff @(posedge clk) begin
    if (advance) begin
      w_real_x1 <= second_quarter ? -$signed({1'b0, cos_value}) : $signed({1'b0, cos_value});
      w_imag_x1 <= inverse ? $signed({1'b0, sin_value}) : -$signed({1'b0, sin_value});
    end
  end

  // PRODUCTS
  logic signed [31:0] product_rr, product_qq, product_ri, product_qr;
  logic signed [15:0] sum_i_x2, sum_q_x2;

  always_ff @(posedge clk) begin
    if (advance) begin
      product_rr <= diff_i_x1 * w_real_x1;
      product_qq <= diff_q_x1 * w_imag_x1;
      product_ri <= diff_i_x1 * w_imag_x1;
      product_qr <= diff_q_x1 * w_real_x1;
      sum_i_x2   <= sum_i_x1;
      sum_q_x2   <= sum_q_x1;
    end
  end

  // COMBINE AND ROUND
  function automatic logic signed [15:0] round_q15(input logic signed [32:0] value);
    logic signed [32:0] shifted;
    shifted = (value + 33'sd16384) >>> 15;
    if (shifted > 33'sd32767)
      return 16'sh7fff;
    else if (shifted < -33'sd32768)
      return 16'sh8000;
    else
      return shifted[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (advance) begin
      a_out <= {sum_q_x2, sum_i_x2};
      b_out <= {round_q15(33'(product_qr) + 33'(product_ri)), round_q15(33'(product_rr) - 33'(product_qq))};
    end
  end

endmodule
