// Exact product x * conj(y) of two {Q, I} words.
// Each 16x16 product is split by the high and low byte of y: stage 3 holds the
// eight 16x8 partial products, stage 4 the four full products, and stage 5 the
// real and imaginary sums.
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

  // operand split
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic signed [7:0]  y_i_high;
  logic signed [7:0]  y_q_high;
  logic signed [8:0]  y_i_low;
  logic signed [8:0]  y_q_low;

  assign x_i = x[15:0];
  assign x_q = x[31:16];
  assign y_i_high = y[15:8];
  assign y_q_high = y[31:24];
  assign y_i_low = {1'b0, y[7:0]};
  assign y_q_low = {1'b0, y[23:16]};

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
  logic signed [23:0] ii_high;
  logic signed [24:0] ii_low;
  logic signed [23:0] qq_high;
  logic signed [24:0] qq_low;
  logic signed [23:0] qi_high;
  logic signed [24:0] qi_low;
  logic signed [23:0] iq_high;
  logic signed [24:0] iq_low;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      tag_partial <= in_tag;
      ii_high <= x_i * y_i_high;
      ii_low <= x_i * y_i_low;
      qq_high <= x_q * y_q_high;
      qq_low <= x_q * y_q_low;
      qi_high <= x_q * y_i_high;
      qi_low <= x_q * y_i_low;
      iq_high <= x_i * y_q_high;
      iq_low <= x_i * y_q_low;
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
      product_ii <= (32'(ii_high) <<< 8) + 32'(ii_low);
      product_qq <= (32'(qq_high) <<< 8) + 32'(qq_low);
      product_qi <= (32'(qi_high) <<< 8) + 32'(qi_low);
      product_iq <= (32'(iq_high) <<< 8) + 32'(iq_low);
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
