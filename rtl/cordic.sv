// Vectoring CORDIC giving the phase and the scaled magnitude of a normalised
// vector. Stage 7 folds the left half plane onto the right one, stages 8 to 15
// each run two of the sixteen iterations, and stage 16 is the output register.
// The phase is in units of 2^-16 turn and wraps, the magnitude is the final x.
module cordic
  import shimoni_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  input  beat_tag_t           in_tag,
  input  logic signed [15:0]  x,
  input  logic signed [15:0]  y,
  input  logic        [4:0]   exponent,

  output logic                out_valid,
  output beat_tag_t           out_tag,
  output logic        [15:0]  phase,
  output logic        [19:0]  magnitude,
  output logic        [4:0]   out_exponent
);

  localparam int Steps = 8;

  // atan(2^-i) in 2^-16 turn, rounded
  function automatic logic [15:0] angle(input int i);
    case (i)
      0:       angle = 16'd8192;
      1:       angle = 16'd4836;
      2:       angle = 16'd2555;
      3:       angle = 16'd1297;
      4:       angle = 16'd651;
      5:       angle = 16'd326;
      6:       angle = 16'd163;
      7:       angle = 16'd81;
      8:       angle = 16'd41;
      9:       angle = 16'd20;
      10:      angle = 16'd10;
      11:      angle = 16'd5;
      12:      angle = 16'd3;
      13:      angle = 16'd1;
      14:      angle = 16'd1;
      default: angle = 16'd0;
    endcase
  endfunction

  // valid pipeline, fold at index 0 and output at Steps + 1
  logic [Steps+1:0] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[Steps:0], in_valid};
    end
  end

  assign out_valid = valid[Steps+1];

  // stage registers, index 0 after the fold and index s after step s
  beat_tag_t          tag_stage [Steps+1];
  logic [4:0]         exponent_stage [Steps+1];
  logic signed [19:0] x_stage [Steps+1];
  logic signed [19:0] y_stage [Steps+1];
  logic [15:0]        z_stage [Steps+1];

  // quadrant fold
  logic signed [19:0] x_scaled;
  logic signed [19:0] y_scaled;

  assign x_scaled = 20'(x) <<< 2;
  assign y_scaled = 20'(y) <<< 2;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      tag_stage[0] <= in_tag;
      exponent_stage[0] <= exponent;
      if (x[15]) begin
        x_stage[0] <= -x_scaled;
        y_stage[0] <= -y_scaled;
        z_stage[0] <= 16'h8000;
      end else begin
        x_stage[0] <= x_scaled;
        y_stage[0] <= y_scaled;
        z_stage[0] <= 16'h0000;
      end
    end
  end

  // two iterations a cycle
  for (genvar s = 1; s <= Steps; s++) begin : g_step
    localparam int First = 2 * (s - 1);
    localparam int Second = First + 1;

    logic signed [19:0] x_mid;
    logic signed [19:0] y_mid;
    logic [15:0]        z_mid;
    logic signed [19:0] x_next;
    logic signed [19:0] y_next;
    logic [15:0]        z_next;

    always_comb begin
      if (!y_stage[s-1][19]) begin
        x_mid = x_stage[s-1] + (y_stage[s-1] >>> First);
        y_mid = y_stage[s-1] - (x_stage[s-1] >>> First);
        z_mid = z_stage[s-1] + angle(First);
      end else begin
        x_mid = x_stage[s-1] - (y_stage[s-1] >>> First);
        y_mid = y_stage[s-1] + (x_stage[s-1] >>> First);
        z_mid = z_stage[s-1] - angle(First);
      end

      if (!y_mid[19]) begin
        x_next = x_mid + (y_mid >>> Second);
        y_next = y_mid - (x_mid >>> Second);
        z_next = z_mid + angle(Second);
      end else begin
        x_next = x_mid - (y_mid >>> Second);
        y_next = y_mid + (x_mid >>> Second);
        z_next = z_mid - angle(Second);
      end
    end

    always_ff @(posedge clk) begin
      if (valid[s-1]) begin
        tag_stage[s] <= tag_stage[s-1];
        exponent_stage[s] <= exponent_stage[s-1];
        x_stage[s] <= x_next;
        y_stage[s] <= y_next;
        z_stage[s] <= z_next;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (valid[Steps]) begin
      out_tag <= tag_stage[Steps];
      out_exponent <= exponent_stage[Steps];
      phase <= z_stage[Steps];
      magnitude <= x_stage[Steps];
    end
  end

endmodule
