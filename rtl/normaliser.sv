// Block normalisation of a complex product to 16 bits ahead of the CORDIC.
// The exponent is the top set bit of |re| OR |im|. Both parts go through one
// arithmetic right shift of {value, 14 zeros} by the exponent, which is the
// left shift by 14 - e for small values and the right shift by e - 14 otherwise.
module normaliser
  import shimoni_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  input  beat_tag_t           in_tag,
  input  logic signed [32:0]  re,
  input  logic signed [32:0]  im,

  output logic                out_valid,
  output beat_tag_t           out_tag,
  output logic signed [15:0]  x,
  output logic signed [15:0]  y,
  output logic        [4:0]   exponent
);

  // magnitude bound
  logic [31:0] re_abs;
  logic [31:0] im_abs;
  logic [31:0] level;

  assign re_abs = re[32] ? 32'(-re) : 32'(re);
  assign im_abs = im[32] ? 32'(-im) : 32'(im);
  assign level = re_abs | im_abs;

  // top set bit
  logic [4:0] top_bit;

  always_comb begin
    top_bit = 5'd0;
    for (int i = 1; i < 32; i++) begin
      if (level[i]) begin
        top_bit = 5'(i);
      end
    end
  end

  // shift
  logic signed [46:0] re_wide;
  logic signed [46:0] im_wide;
  logic signed [15:0] re_shifted;
  logic signed [15:0] im_shifted;

  assign re_wide = {re, 14'd0};
  assign im_wide = {im, 14'd0};
  assign re_shifted = 16'(re_wide >>> top_bit);
  assign im_shifted = 16'(im_wide >>> top_bit);

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_tag <= in_tag;
      x <= re_shifted;
      y <= im_shifted;
      exponent <= top_bit;
    end
  end

endmodule
