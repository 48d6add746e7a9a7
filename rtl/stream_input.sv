// Input register and protocol check at stage 0. Every beat that is not dropped
// is registered with its tag, and the bin counter and sweep state decide bin 0,
// the good flag and the two protocol errors. At bin 0 the settings shadow and
// the capture and baseline decisions are sampled for the sweep.
module stream_input
  import shimoni_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,

  input  logic [7:0]  shadow_threshold,
  input  logic [15:0] shadow_scale,
  input  logic        capture_enable,
  input  logic        baseline_ready,

  output logic        out_valid,
  output beat_tag_t   out_tag,
  output logic [31:0] out_x,
  output logic [7:0]  threshold,
  output logic [15:0] scale,
  output logic        gap_error,
  output logic        length_error
);

  localparam logic [BinBits-1:0] LastBin = '1;

  logic                dropping;
  logic [BinBits-1:0]  bin_count;
  logic                sweep_good;

  // Set when bin 1023 passed without TLAST, so that every beat up to the next
  // TLAST is a length error.
  logic                past_end;

  logic accept;
  logic start;
  logic gap_now;
  logic length_now;
  logic prior_good;
  logic beat_good;
  logic capture;

  // Beat classification
  assign accept = s_axis_tvalid && !dropping;
  assign start = accept && bin_count == '0 && !past_end;
  assign gap_now = !s_axis_tvalid && !dropping && bin_count != '0 && !past_end;
  assign length_now = accept && (past_end || (s_axis_tlast && bin_count != LastBin));
  assign prior_good = start || sweep_good;
  assign beat_good = prior_good && !length_now;

  // Later beats take the sweep's decisions from the tag of the beat before
  assign capture = start ? capture_enable : out_tag.capture;

  // Sweep state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b1;
      bin_count <= '0;
      past_end <= 1'b0;
      sweep_good <= 1'b1;
      out_valid <= 1'b0;
      gap_error <= 1'b0;
      length_error <= 1'b0;
    end else begin
      if (dropping && s_axis_tvalid && s_axis_tlast) begin
        dropping <= 1'b0;
      end

      if (accept) begin
        if (s_axis_tlast) begin
          bin_count <= '0;
          past_end <= 1'b0;
        end else begin
          bin_count <= bin_count + 1'b1;
          if (bin_count == LastBin) begin
            past_end <= 1'b1;
          end
        end
      end

      if (accept) begin
        sweep_good <= beat_good;
      end else if (gap_now) begin
        sweep_good <= 1'b0;
      end

      out_valid <= accept;
      gap_error <= gap_now && sweep_good;
      length_error <= length_now && prior_good;
    end
  end

  // Beat and tag
  always_ff @(posedge clk) begin
    if (accept) begin
      out_x <= s_axis_tdata;
      out_tag.first <= start;
      out_tag.last <= s_axis_tlast;
      out_tag.good <= beat_good;
      out_tag.capture <= capture;
      out_tag.enable <= start ? (baseline_ready && !capture_enable) : out_tag.enable;
      out_tag.bin <= bin_count;
    end
  end

  // Settings snapshot for the sweep
  always_ff @(posedge clk) begin
    if (start) begin
      threshold <= shadow_threshold;
      scale <= shadow_scale;
    end
  end

endmodule
