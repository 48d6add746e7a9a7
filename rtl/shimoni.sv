// Shimoni-SE strain engine, top level
module shimoni
  import shimoni_pkg::*;
#(
  parameter int Window = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,

  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam logic [7:0]  ThresholdDefault = 8'h40;
  localparam logic [15:0] ScaleDefault = 16'h030C;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic core_rst_n_flop;
  logic apb_sync_rst_n;

  reset_synchroniser u_core_reset (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (core_rst_n),
    .reset_n_flop (core_rst_n_flop)
  );

  reset_synchroniser u_apb_reset (
    .clk          (apb_clk),
    .reset_n      (apb_rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (apb_sync_rst_n),
    .reset_n_flop ()
  );

  // Section clocks
  logic enable_front;
  logic enable_arith;
  logic enable_unwrap;
  logic enable_back;
  logic clk_front;
  logic clk_arith;
  logic clk_unwrap;
  logic clk_back;

  section_enables #(
    .BackLast (25 + Window / 2)
  ) u_section_enables (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .enable_front  (enable_front),
    .enable_arith  (enable_arith),
    .enable_unwrap (enable_unwrap),
    .enable_back   (enable_back)
  );

  clock_gate u_gate_front (
    .clk       (clk),
    .enable    (enable_front),
    .scan_en   (scan_en),
    .gated_clk (clk_front)
  );

  clock_gate u_gate_arith (
    .clk       (clk),
    .enable    (enable_arith),
    .scan_en   (scan_en),
    .gated_clk (clk_arith)
  );

  clock_gate u_gate_unwrap (
    .clk       (clk),
    .enable    (enable_unwrap),
    .scan_en   (scan_en),
    .gated_clk (clk_unwrap)
  );

  clock_gate u_gate_back (
    .clk       (clk),
    .enable    (enable_back),
    .scan_en   (scan_en),
    .gated_clk (clk_back)
  );

  // Register interface
  logic        config_request;
  logic [7:0]  config_threshold;
  logic [15:0] config_scale;
  logic        config_acknowledge;
  logic        reload_request;
  logic        capture_request;
  logic        capture_acknowledge;
  logic        baseline_valid;
  logic        gap_toggle;
  logic        length_toggle;
  logic [15:0] sweep_count;

  apb_registers u_apb_registers (
    .clk                 (apb_clk),
    .rst_n               (apb_sync_rst_n),
    .psel                (apb_psel),
    .penable             (apb_penable),
    .pwrite              (apb_pwrite),
    .paddr               (apb_paddr),
    .pwdata              (apb_pwdata),
    .prdata              (apb_prdata),
    .pready              (apb_pready),
    .pslverr             (apb_pslverr),
    .config_request      (config_request),
    .config_threshold    (config_threshold),
    .config_scale        (config_scale),
    .config_acknowledge  (config_acknowledge),
    .reload_request      (reload_request),
    .capture_request     (capture_request),
    .capture_acknowledge (capture_acknowledge),
    .baseline_valid      (baseline_valid),
    .core_rst_n          (core_rst_n_flop),
    .gap_toggle          (gap_toggle),
    .length_toggle       (length_toggle),
    .sweep_count         (sweep_count)
  );

  // Stage 0 and core control
  logic [7:0]  shadow_threshold;
  logic [15:0] shadow_scale;
  logic        capture_enable;
  logic        baseline_ready;
  logic        gap_error;
  logic        length_error;

  logic        input_valid;
  beat_tag_t   input_tag;
  logic [31:0] input_x;
  logic [7:0]  sweep_threshold;
  logic [15:0] sweep_scale;

  stream_input u_stream_input (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .shadow_threshold (shadow_threshold),
    .shadow_scale     (shadow_scale),
    .capture_enable   (capture_enable),
    .baseline_ready   (baseline_ready),
    .out_valid        (input_valid),
    .out_tag          (input_tag),
    .out_x            (input_x),
    .threshold        (sweep_threshold),
    .scale            (sweep_scale),
    .gap_error        (gap_error),
    .length_error     (length_error)
  );

  core_control u_core_control (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .config_request      (config_request),
    .config_threshold    (config_threshold),
    .config_scale        (config_scale),
    .config_acknowledge  (config_acknowledge),
    .reload_request      (reload_request),
    .shadow_threshold    (shadow_threshold),
    .shadow_scale        (shadow_scale),
    .capture_request     (capture_request),
    .capture_acknowledge (capture_acknowledge),
    .baseline_valid      (baseline_valid),
    .capture_enable      (capture_enable),
    .baseline_ready      (baseline_ready),
    .beat_valid          (input_valid),
    .beat_tag            (input_tag),
    .gap_error           (gap_error),
    .length_error        (length_error),
    .sweep_count         (sweep_count),
    .gap_toggle          (gap_toggle),
    .length_toggle       (length_toggle)
  );

  // Trace memories, stages 1 and 2
  logic        base_even_select;
  logic        base_even_write;
  logic [8:0]  base_even_address;
  logic [31:0] base_even_write_data;
  logic [31:0] base_even_read_data;
  logic        base_odd_select;
  logic        base_odd_write;
  logic [8:0]  base_odd_address;
  logic [31:0] base_odd_write_data;
  logic [31:0] base_odd_read_data;
  logic        prev_even_select;
  logic        prev_even_write;
  logic [8:0]  prev_even_address;
  logic [31:0] prev_even_write_data;
  logic [31:0] prev_even_read_data;
  logic        prev_odd_select;
  logic        prev_odd_write;
  logic [8:0]  prev_odd_address;
  logic [31:0] prev_odd_write_data;
  logic [31:0] prev_odd_read_data;

  logic        trace_valid;
  beat_tag_t   trace_tag;
  logic [31:0] trace_x;
  logic [31:0] trace_base;
  logic [31:0] trace_prev;

  trace_memory u_trace_memory (
    .clk                  (clk_front),
    .rst_n                (core_rst_n),
    .in_valid             (input_valid),
    .in_tag               (input_tag),
    .in_x                 (input_x),
    .base_even_select     (base_even_select),
    .base_even_write      (base_even_write),
    .base_even_address    (base_even_address),
    .base_even_write_data (base_even_write_data),
    .base_even_read_data  (base_even_read_data),
    .base_odd_select      (base_odd_select),
    .base_odd_write       (base_odd_write),
    .base_odd_address     (base_odd_address),
    .base_odd_write_data  (base_odd_write_data),
    .base_odd_read_data   (base_odd_read_data),
    .prev_even_select     (prev_even_select),
    .prev_even_write      (prev_even_write),
    .prev_even_address    (prev_even_address),
    .prev_even_write_data (prev_even_write_data),
    .prev_even_read_data  (prev_even_read_data),
    .prev_odd_select      (prev_odd_select),
    .prev_odd_write       (prev_odd_write),
    .prev_odd_address     (prev_odd_address),
    .prev_odd_write_data  (prev_odd_write_data),
    .prev_odd_read_data   (prev_odd_read_data),
    .out_valid            (trace_valid),
    .out_tag              (trace_tag),
    .out_x                (trace_x),
    .out_base             (trace_base),
    .out_prev             (trace_prev)
  );

  // Every trace memory access on an edge that the front gate passes
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (enable_front || scan_en
              || !(base_even_select || base_odd_select || prev_even_select || prev_odd_select))
        else $error("trace memory access on an edge that the front gate stops");
    end
  end

  ram_512x32 u_base_even (
    .clk        (clk_front),
    .select     (base_even_select),
    .write      (base_even_write),
    .address    (base_even_address),
    .write_data (base_even_write_data),
    .read_data  (base_even_read_data)
  );

  ram_512x32 u_base_odd (
    .clk        (clk_front),
    .select     (base_odd_select),
    .write      (base_odd_write),
    .address    (base_odd_address),
    .write_data (base_odd_write_data),
    .read_data  (base_odd_read_data)
  );

  ram_512x32 u_prev_even (
    .clk        (clk_front),
    .select     (prev_even_select),
    .write      (prev_even_write),
    .address    (prev_even_address),
    .write_data (prev_even_write_data),
    .read_data  (prev_even_read_data)
  );

  ram_512x32 u_prev_odd (
    .clk        (clk_front),
    .select     (prev_odd_select),
    .write      (prev_odd_write),
    .address    (prev_odd_address),
    .write_data (prev_odd_write_data),
    .read_data  (prev_odd_read_data)
  );

  // Conjugate products, stages 3 to 5
  logic               product_base_valid;
  beat_tag_t          product_base_tag;
  logic signed [32:0] product_base_re;
  logic signed [32:0] product_base_im;
  logic               product_prev_valid;
  beat_tag_t          product_prev_tag;
  logic signed [32:0] product_prev_re;
  logic signed [32:0] product_prev_im;

  conj_multiplier u_mult_base (
    .clk       (clk_arith),
    .rst_n     (core_rst_n),
    .in_valid  (trace_valid),
    .in_tag    (trace_tag),
    .x         (trace_x),
    .y         (trace_base),
    .out_valid (product_base_valid),
    .out_tag   (product_base_tag),
    .re        (product_base_re),
    .im        (product_base_im)
  );

  conj_multiplier u_mult_prev (
    .clk       (clk_arith),
    .rst_n     (core_rst_n),
    .in_valid  (trace_valid),
    .in_tag    (trace_tag),
    .x         (trace_x),
    .y         (trace_prev),
    .out_valid (product_prev_valid),
    .out_tag   (product_prev_tag),
    .re        (product_prev_re),
    .im        (product_prev_im)
  );

  // Normalisation, stage 6
  logic               norm_base_valid;
  beat_tag_t          norm_base_tag;
  logic signed [15:0] norm_base_x;
  logic signed [15:0] norm_base_y;
  logic [4:0]         norm_base_exponent;
  logic               norm_prev_valid;
  beat_tag_t          norm_prev_tag;
  logic signed [15:0] norm_prev_x;
  logic signed [15:0] norm_prev_y;
  logic [4:0]         norm_prev_exponent;

  normaliser u_norm_base (
    .clk       (clk_arith),
    .rst_n     (core_rst_n),
    .in_valid  (product_base_valid),
    .in_tag    (product_base_tag),
    .re        (product_base_re),
    .im        (product_base_im),
    .out_valid (norm_base_valid),
    .out_tag   (norm_base_tag),
    .x         (norm_base_x),
    .y         (norm_base_y),
    .exponent  (norm_base_exponent)
  );

  normaliser u_norm_prev (
    .clk       (clk_arith),
    .rst_n     (core_rst_n),
    .in_valid  (product_prev_valid),
    .in_tag    (product_prev_tag),
    .re        (product_prev_re),
    .im        (product_prev_im),
    .out_valid (norm_prev_valid),
    .out_tag   (norm_prev_tag),
    .x         (norm_prev_x),
    .y         (norm_prev_y),
    .exponent  (norm_prev_exponent)
  );

  // CORDIC, stages 7 to 16
  logic        cordic_base_valid;
  beat_tag_t   cordic_base_tag;
  logic [15:0] cordic_base_phase;
  logic [19:0] cordic_base_magnitude;
  logic [4:0]  cordic_base_exponent;
  logic [15:0] cordic_prev_phase;

  cordic u_cordic_base (
    .clk          (clk_arith),
    .rst_n        (core_rst_n),
    .in_valid     (norm_base_valid),
    .in_tag       (norm_base_tag),
    .x            (norm_base_x),
    .y            (norm_base_y),
    .exponent     (norm_base_exponent),
    .out_valid    (cordic_base_valid),
    .out_tag      (cordic_base_tag),
    .phase        (cordic_base_phase),
    .magnitude    (cordic_base_magnitude),
    .out_exponent (cordic_base_exponent)
  );

  // Only the phase of the previous-sweep product is used
  cordic u_cordic_prev (
    .clk          (clk_arith),
    .rst_n        (core_rst_n),
    .in_valid     (norm_prev_valid),
    .in_tag       (norm_prev_tag),
    .x            (norm_prev_x),
    .y            (norm_prev_y),
    .exponent     (norm_prev_exponent),
    .out_valid    (),
    .out_tag      (),
    .phase        (cordic_prev_phase),
    .magnitude    (),
    .out_exponent ()
  );

  // Unwrap memory and unwrapper, stages 14 to 19
  logic        unwrap_even_select;
  logic        unwrap_even_write;
  logic [8:0]  unwrap_even_address;
  logic [31:0] unwrap_even_write_data;
  logic [31:0] unwrap_even_read_data;
  logic        unwrap_odd_select;
  logic        unwrap_odd_write;
  logic [8:0]  unwrap_odd_address;
  logic [31:0] unwrap_odd_write_data;
  logic [31:0] unwrap_odd_read_data;
  logic [23:0] stored_phase;
  logic [7:0]  stored_quality;
  logic [7:0]  unwrap_threshold;

  logic        unwrap_valid;
  beat_tag_t   unwrap_tag;
  logic [23:0] unwrap_phase;
  logic [7:0]  unwrap_quality;

  unwrap_memory u_unwrap_memory (
    .clk             (clk_unwrap),
    .rst_n           (core_rst_n),
    .in_valid        (norm_base_valid),
    .in_tag          (norm_base_tag),
    .write_valid     (unwrap_valid),
    .write_tag       (unwrap_tag),
    .write_unwrapped (unwrap_phase),
    .write_quality   (unwrap_quality),
    .even_select     (unwrap_even_select),
    .even_write      (unwrap_even_write),
    .even_address    (unwrap_even_address),
    .even_write_data (unwrap_even_write_data),
    .even_read_data  (unwrap_even_read_data),
    .odd_select      (unwrap_odd_select),
    .odd_write       (unwrap_odd_write),
    .odd_address     (unwrap_odd_address),
    .odd_write_data  (unwrap_odd_write_data),
    .odd_read_data   (unwrap_odd_read_data),
    .stored_phase    (stored_phase),
    .stored_quality  (stored_quality)
  );

  // Every unwrap memory access on an edge that the unwrap gate passes
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (enable_unwrap || scan_en || !(unwrap_even_select || unwrap_odd_select))
        else $error("unwrap memory access on an edge that the unwrap gate stops");
    end
  end

  ram_512x32 u_unwrap_even (
    .clk        (clk_unwrap),
    .select     (unwrap_even_select),
    .write      (unwrap_even_write),
    .address    (unwrap_even_address),
    .write_data (unwrap_even_write_data),
    .read_data  (unwrap_even_read_data)
  );

  ram_512x32 u_unwrap_odd (
    .clk        (clk_unwrap),
    .select     (unwrap_odd_select),
    .write      (unwrap_odd_write),
    .address    (unwrap_odd_address),
    .write_data (unwrap_odd_write_data),
    .read_data  (unwrap_odd_read_data)
  );

  // THRESHOLD for stage 17, loaded as bin 0 enters stage 16
  settings_copy #(
    .Width      (8),
    .Delay      (9),
    .ResetValue (ThresholdDefault)
  ) u_threshold_copy (
    .clk   (clk_unwrap),
    .rst_n (core_rst_n),
    .start (norm_base_valid && norm_base_tag.first),
    .value (sweep_threshold),
    .copy  (unwrap_threshold)
  );

  unwrapper u_unwrapper (
    .clk            (clk_unwrap),
    .rst_n          (core_rst_n),
    .in_valid       (cordic_base_valid),
    .in_tag         (cordic_base_tag),
    .phase_base     (cordic_base_phase),
    .magnitude_base (cordic_base_magnitude),
    .exponent_base  (cordic_base_exponent),
    .increment      (cordic_prev_phase),
    .stored_phase   (stored_phase),
    .stored_quality (stored_quality),
    .threshold      (unwrap_threshold),
    .out_valid      (unwrap_valid),
    .out_tag        (unwrap_tag),
    .unwrapped      (unwrap_phase),
    .quality        (unwrap_quality)
  );

  // Slope, stages 20 to 22 + Window / 2
  logic               slope_valid;
  beat_tag_t          slope_tag;
  logic signed [33:0] slope;
  logic [7:0]         slope_quality;
  logic               slope_window_ok;

  differentiator #(
    .Window (Window)
  ) u_differentiator (
    .clk         (clk_back),
    .rst_n       (core_rst_n),
    .in_valid    (unwrap_valid),
    .in_tag      (unwrap_tag),
    .unwrapped   (unwrap_phase),
    .quality     (unwrap_quality),
    .out_valid   (slope_valid),
    .out_tag     (slope_tag),
    .slope       (slope),
    .quality_min (slope_quality),
    .window_ok   (slope_window_ok)
  );

  // SCALE for the scaler's first stage, loaded as bin 0 enters the stage before
  logic [15:0] scaler_scale;

  settings_copy #(
    .Width      (16),
    .Delay      (Window / 2 + 2),
    .ResetValue (ScaleDefault)
  ) u_scale_copy (
    .clk   (clk_back),
    .rst_n (core_rst_n),
    .start (unwrap_valid && unwrap_tag.first),
    .value (sweep_scale),
    .copy  (scaler_scale)
  );

  // Strain, two stages after the slope
  logic               strain_valid;
  beat_tag_t          strain_tag;
  logic signed [23:0] strain;
  logic [7:0]         strain_quality;
  logic               strain_ok;

  scaler u_scaler (
    .clk         (clk_back),
    .rst_n       (core_rst_n),
    .in_valid    (slope_valid),
    .in_tag      (slope_tag),
    .slope       (slope),
    .quality_min (slope_quality),
    .window_ok   (slope_window_ok),
    .scale       (scaler_scale),
    .out_valid   (strain_valid),
    .out_tag     (strain_tag),
    .strain      (strain),
    .quality     (strain_quality),
    .out_ok      (strain_ok)
  );

  // Output register, stage 25 + Window / 2
  stream_output u_stream_output (
    .clk           (clk_back),
    .rst_n         (core_rst_n),
    .in_valid      (strain_valid),
    .in_tag        (strain_tag),
    .strain        (strain),
    .quality       (strain_quality),
    .ok            (strain_ok),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast)
  );

endmodule
