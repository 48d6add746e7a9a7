// Slope to strain: multiply by the scale, round half up at bit 16, saturate.
// Stage 31 reduces the sixteen partial products of the unsigned scale, plus the
// rounding constant, to a sum and a carry word with 3:2 compressors. Stage 32
// does the one carry-propagate add, the shift and the clip.
module scaler
  import shimoni_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  input  beat_tag_t           in_tag,
  input  logic signed [33:0]  slope,
  input  logic [7:0]          quality_min,
  input  logic                window_ok,
  input  logic [15:0]         scale,

  output logic                out_valid,
  output beat_tag_t           out_tag,
  output logic signed [23:0]  strain,
  output logic [7:0]          quality,
  output logic                out_ok
);

  localparam int Width = 51;
  localparam int Levels = 6;
  localparam logic signed [34:0] StrainMax = 35'sd8388607;
  localparam logic signed [34:0] StrainMin = -35'sd8388608;

  // rows left after each 3:2 level, 16 partial products and the rounding row
  localparam int RowCount [Levels+1] = '{17, 12, 8, 6, 4, 3, 2};

  // valid pipeline
  logic valid_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_product <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_product <= in_valid;
      out_valid <= valid_product;
    end
  end

  // partial products and rounding constant, then carry-save levels
  logic [Width-1:0] slope_wide;

  assign slope_wide = Width'(slope);

  for (genvar level = 0; level <= Levels; level++) begin : g_level
    localparam int Count = RowCount[level];

    logic [Width-1:0] row [Count];

    if (level == 0) begin : g_rows
      for (genvar i = 0; i < 16; i++) begin : g_row
        assign row[i] = scale[i] ? (slope_wide << i) : '0;
      end

      assign row[16] = Width'(32768);
    end else begin : g_compress
      localparam int Groups = RowCount[level-1] / 3;

      for (genvar g = 0; g < Groups; g++) begin : g_group
        logic [Width-1:0] a;
        logic [Width-1:0] b;
        logic [Width-1:0] c;

        assign a = g_level[level-1].row[3*g];
        assign b = g_level[level-1].row[3*g+1];
        assign c = g_level[level-1].row[3*g+2];
        assign row[2*g] = a ^ b ^ c;
        assign row[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar k = 2 * Groups; k < Count; k++) begin : g_pass
        assign row[k] = g_level[level-1].row[k+Groups];
      end
    end
  end

  // stage 31, sum and carry words
  beat_tag_t        tag_product;
  logic [7:0]       quality_product;
  logic             ok_product;
  logic [Width-1:0] product_sum;
  logic [Width-1:0] product_carry;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      tag_product <= in_tag;
      quality_product <= quality_min;
      ok_product <= window_ok;
      product_sum <= g_level[Levels].row[0];
      product_carry <= g_level[Levels].row[1];
    end
  end

  // stage 32, add, shift and clip
  logic signed [Width-1:0] product;
  logic signed [34:0]      rounded;

  assign product = product_sum + product_carry;
  assign rounded = 35'(product >>> 16);

  always_ff @(posedge clk) begin
    if (valid_product) begin
      out_tag <= tag_product;
      quality <= quality_product;
      out_ok <= ok_product;
      if (rounded > StrainMax) begin
        strain <= 24'(StrainMax);
      end else if (rounded < StrainMin) begin
        strain <= 24'(StrainMin);
      end else begin
        strain <= 24'(rounded);
      end
    end
  end

endmodule
