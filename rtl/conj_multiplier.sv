// Exact product x * conj(y) of two {Q, I} words.
// Each 16x16 product is split by the four nibbles of y: stage 3 holds the
// sixteen 16x4 partial products, stage 4 the four full products, and stage 5
// the real and imaginary sums. Nibbles keep stage 3 to four adder rows, which
// leaves room for the bank select that feeds it.
module conj_multiplier
  import shimoni_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  input  beat_tag_t           in_tag,
  input  logic        [31:0]  x,
  input  logic        [31:0]  y,

  output logic                out_valid,
  output beat_tag_t           out_tag,
  output logic signed [32:0]  re,
  output logic signed [32:0]  im
);

  // operand split, the top nibble of y signed
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic signed [4:0]  y_i_nibble [4];
  logic signed [4:0]  y_q_nibble [4];

  assign x_i = x[15:0];
  assign x_q = x[31:16];

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      y_i_nibble[n] = {1'b0, y[4*n +: 4]};
      y_q_nibble[n] = {1'b0, y[16 + 4*n +: 4]};
    end
    y_i_nibble[3] = {y[15], y[15:12]};
    y_q_nibble[3] = {y[31], y[31:28]};
  end

  // valid pipeline
  logic valid_partial;
  logic valid_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_partial <= 1'b0;
      valid_product <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_partial <= in_valid;
      valid_product <= valid_partial;
      out_valid <= valid_product;
    end
  end

  // stage 3, partial products
  beat_tag_t          tag_partial;
  logic signed [20:0] ii_part [4];
  logic signed [20:0] qq_part [4];
  logic signed [20:0] qi_part [4];
  logic signed [20:0] iq_part [4];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      tag_partial <= in_tag;
      for (int n = 0; n < 4; n++) begin
        ii_part[n] <= x_i * y_i_nibble[n];
        qq_part[n] <= x_q * y_q_nibble[n];
        qi_part[n] <= x_q * y_i_nibble[n];
        iq_part[n] <= x_i * y_q_nibble[n];
      end
    end
  end

  // stage 4, full products
  beat_tag_t          tag_product;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_qq;
  logic signed [31:0] product_qi;
  logic signed [31:0] product_iq;

  always_ff @(posedge clk) begin
    if (valid_partial) begin
      tag_product <= tag_partial;
      product_ii <= (32'(ii_part[3]) <<< 12) + (32'(ii_part[2]) <<< 8) + (32'(ii_part[1]) <<< 4) + 32'(ii_part[0]);
      product_qq <= (32'(qq_part[3]) <<< 12) + (32'(qq_part[2]) <<< 8) + (32'(qq_part[1]) <<< 4) + 32'(qq_part[0]);
      product_qi <= (32'(qi_part[3]) <<< 12) + (32'(qi_part[2]) <<< 8) + (32'(qi_part[1]) <<< 4) + 32'(qi_part[0]);
      product_iq <= (32'(iq_part[3]) <<< 12) + (32'(iq_part[2]) <<< 8) + (32'(iq_part[1]) <<< 4) + 32'(iq_part[0]);
    end
  end

  // stage 5, sums
  always_ff @(posedge clk) begin
    if (valid_product) begin
      out_tag <= tag_product;
      re <= 33'(product_ii) + 33'(product_qq);
      im <= 33'(product_qi) - 33'(product_iq);
    end
  end

endmodule
