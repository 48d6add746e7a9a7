// Temporal unwrap of the baseline phase with a fade path along range.
// Stage 17 derives the quality, both fade compares and U[k] - U[k-1]. Stage 18
// holds the increment actually used, and stage 19 predicts from the stored
// phase, re-anchors onto the baseline phase, or for a faded bin follows the
// previous bin's path. Both loops are kept to a register, one adder and a mux.
module unwrapper
  import shimoni_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  beat_tag_t    in_tag,
  input  logic [15:0]  phase_base,
  input  logic [19:0]  magnitude_base,
  input  logic [4:0]   exponent_base,
  input  logic [15:0]  increment,
  input  logic [23:0]  stored_phase,
  input  logic [7:0]   stored_quality,
  input  logic [7:0]   threshold,

  output logic         out_valid,
  output beat_tag_t    out_tag,
  output logic [23:0]  unwrapped,
  output logic [7:0]   quality
);

  // valid pipeline
  logic valid_compare;
  logic valid_increment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_compare <= 1'b0;
      valid_increment <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_compare <= in_valid;
      valid_increment <= valid_compare;
      out_valid <= valid_increment;
    end
  end

  // magnitude steps of 2^(1/8) above 4K * 2^14
  localparam int Steps = 11;
  localparam logic [19:0] StepLevel [Steps] = '{
    20'd117690, 20'd128342, 20'd139958, 20'd152625, 20'd166439, 20'd181503,
    20'd197930, 20'd215844, 20'd235380, 20'd256683, 20'd279915
  };

  logic [3:0] step_count;

  always_comb begin
    step_count = 4'd0;
    for (int j = 0; j < Steps; j++) begin
      step_count = step_count + 4'(magnitude_base >= StepLevel[j]);
    end
  end

  // quality and fade compares
  logic [8:0] level;
  logic [7:0] quality_now;
  logic       faded_now;
  logic       faded_before;

  assign level = {1'b0, exponent_base, 3'd0} + 9'(step_count);
  assign quality_now = level[8] ? 8'd255 : level[7:0];
  assign faded_now = quality_now < threshold;
  assign faded_before = stored_quality < threshold;

  // stage 17
  beat_tag_t   tag_compare;
  logic [15:0] phase_compare;
  logic [23:0] stored_compare;
  logic [23:0] stored_previous;
  logic [23:0] delta_compare;
  logic [7:0]  quality_compare;
  logic        fade_compare;
  logic        load_increment;
  logic [15:0] increment_compare;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      tag_compare <= in_tag;
      phase_compare <= phase_base;
      stored_compare <= stored_phase;
      stored_previous <= stored_phase;
      delta_compare <= stored_phase - stored_previous;
      quality_compare <= quality_now;
      fade_compare <= faded_now;
      load_increment <= in_tag.first || (!faded_now && !faded_before);
      increment_compare <= (!faded_now && !faded_before) ? increment : 16'd0;
    end
  end

  // stage 18, increment used
  beat_tag_t   tag_increment;
  logic [15:0] phase_increment;
  logic [23:0] stored_increment;
  logic [23:0] delta_increment;
  logic [7:0]  quality_increment;
  logic        follow_path;
  logic        keep_stored;
  logic [15:0] increment_used;

  always_ff @(posedge clk) begin
    if (valid_compare) begin
      tag_increment <= tag_compare;
      phase_increment <= phase_compare;
      stored_increment <= stored_compare;
      delta_increment <= delta_compare;
      quality_increment <= quality_compare;
      follow_path <= fade_compare && !tag_compare.first;
      keep_stored <= fade_compare && tag_compare.first;
      if (load_increment) begin
        increment_used <= increment_compare;
      end
    end
  end

  // prediction and re-anchoring
  // A faded bin 0 keeps U[0]. We route it through the non-loop input of the
  // recursion, so the loop itself stays one adder and a 2:1 mux.
  logic [23:0] prediction;
  logic [15:0] anchor_offset;
  logic [23:0] anchor;
  logic [23:0] fixed_phase;

  assign prediction = stored_increment + {{8{increment_used[15]}}, increment_used};
  assign anchor_offset = phase_increment - prediction[15:0];
  assign anchor = prediction + {{8{anchor_offset[15]}}, anchor_offset};
  assign fixed_phase = keep_stored ? stored_increment : anchor;

  // stage 19, range recursion
  always_ff @(posedge clk) begin
    if (valid_increment) begin
      out_tag <= tag_increment;
      quality <= quality_increment;
      if (follow_path) begin
        unwrapped <= unwrapped + delta_increment;
      end else begin
        unwrapped <= fixed_phase;
      end
    end
  end

endmodule
