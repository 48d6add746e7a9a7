// Core side of the register crossings. The settings shadow is loaded through
// the four-phase configuration handshake, and the capture handshake, baseline
// valid, sweep count and error toggles follow the beats leaving stage 0. The
// next values of the capture acknowledge and baseline valid go back to stage 0,
// so that a sweep right behind a capture sweep already sees its result.
module core_control
  import shimoni_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        config_request,
  input  logic [7:0]  config_threshold,
  input  logic [15:0] config_scale,
  output logic        config_acknowledge,
  output logic        reload_request,
  output logic [7:0]  shadow_threshold,
  output logic [15:0] shadow_scale,

  input  logic        capture_request,
  output logic        capture_acknowledge,
  output logic        baseline_valid,
  output logic        capture_enable,
  output logic        baseline_ready,

  input  logic        beat_valid,
  input  beat_tag_t   beat_tag,
  input  logic        gap_error,
  input  logic        length_error,
  output logic [15:0] sweep_count,
  output logic        gap_toggle,
  output logic        length_toggle
);

  localparam logic [7:0]  ThresholdDefault = 8'h40;
  localparam logic [15:0] ScaleDefault = 16'h030C;

  logic config_request_sync;
  logic capture_request_sync;

  logic sweep_end;
  logic capture_start;
  logic capture_done;
  logic capture_withdrawn;
  logic acknowledge_next;

  logic [15:0] sweep_binary;
  logic [15:0] sweep_binary_next;

  logic        length_change;
  logic        length_pending;
  logic [1:0]  length_spacing;

  synchroniser #(.Stages(2)) u_config_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_request),
    .q     (config_request_sync)
  );

  synchroniser #(.Stages(2)) u_capture_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (capture_request),
    .q     (capture_request_sync)
  );

  // Configuration handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_acknowledge <= 1'b0;
      reload_request <= 1'b1;
      shadow_threshold <= ThresholdDefault;
      shadow_scale <= ScaleDefault;
    end else if (config_request_sync && !config_acknowledge) begin
      config_acknowledge <= 1'b1;
      reload_request <= 1'b0;
      shadow_threshold <= config_threshold;
      shadow_scale <= config_scale;
    end else if (!config_request_sync) begin
      config_acknowledge <= 1'b0;
    end
  end

  // Sweep events from stage 0
  assign sweep_end = beat_valid && beat_tag.last;
  assign capture_start = beat_valid && beat_tag.first && beat_tag.capture;
  assign capture_done = sweep_end && beat_tag.capture && beat_tag.good && beat_tag.bin == '1;

  // A capture whose request fell while it ran sets baseline valid but is not
  // acknowledged, because a request raised again after an APB reset is new.
  assign acknowledge_next = (capture_done && capture_request_sync && !capture_withdrawn)
                         || (capture_acknowledge && capture_request_sync);
  assign capture_enable = capture_request_sync && !acknowledge_next;
  assign baseline_ready = capture_done || (baseline_valid && !capture_start);

  // Capture handshake and baseline valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_acknowledge <= 1'b0;
      capture_withdrawn <= 1'b0;
      baseline_valid <= 1'b0;
    end else begin
      capture_acknowledge <= acknowledge_next;
      baseline_valid <= baseline_ready;
      if (capture_start) begin
        capture_withdrawn <= !capture_request_sync;
      end else if (!capture_request_sync) begin
        capture_withdrawn <= 1'b1;
      end
    end
  end

  // Sweep count in Gray code
  assign sweep_binary_next = sweep_binary + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_binary <= '0;
      sweep_count <= '0;
    end else if (sweep_end) begin
      sweep_binary <= sweep_binary_next;
      sweep_count <= sweep_binary_next ^ (sweep_binary_next >> 1);
    end
  end

  // Error event toggles. The APB side samples a toggle every 20 ns, so a
  // change must stand for three clk cycles to be seen. Length errors can come
  // on every edge, and one that comes sooner waits in length_pending. Gap
  // errors are three cycles apart at least, because a new sweep must start
  // between two of them.
  assign length_change = (length_error || length_pending) && length_spacing == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_toggle <= 1'b0;
      length_toggle <= 1'b0;
      length_pending <= 1'b0;
      length_spacing <= '0;
    end else begin
      gap_toggle <= gap_toggle ^ gap_error;
      if (length_change) begin
        length_toggle <= !length_toggle;
        length_pending <= 1'b0;
        length_spacing <= 2'd2;
      end else begin
        length_pending <= length_pending || length_error;
        if (length_spacing != '0) begin
          length_spacing <= length_spacing - 1'b1;
        end
      end
    end
  end

endmodule
