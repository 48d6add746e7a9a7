diff -ruN -x __pycache__ -x cases a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -1,26 +1,27 @@
 {
   "top": "shimoni",
   "files": [
-    "rtl/shimoni_pkg.sv",
-    "rtl/synchroniser.sv",
-    "rtl/reset_synchroniser.sv",
-    "rtl/clock_gate.sv",
-    "rtl/ram_512x32.sv",
-    "rtl/section_enables.sv",
-    "rtl/settings_copy.sv",
-    "rtl/stream_input.sv",
-    "rtl/trace_memory.sv",
-    "rtl/conj_multiplier.sv",
-    "rtl/normaliser.sv",
-    "rtl/cordic.sv",
-    "rtl/unwrap_memory.sv",
-    "rtl/unwrapper.sv",
-    "rtl/differentiator.sv",
-    "rtl/scaler.sv",
-    "rtl/stream_output.sv",
-    "rtl/core_control.sv",
-    "rtl/apb_registers.sv",
-    "rtl/shimoni.sv"
+    "build/eco2/source/rtl/shimoni_pkg.sv",
+    "build/eco2/source/rtl/synchroniser.sv",
+    "build/eco2/source/rtl/reset_synchroniser.sv",
+    "build/eco2/source/rtl/clock_gate.sv",
+    "build/eco2/source/rtl/ram_512x32.sv",
+    "build/eco2/source/rtl/section_enables.sv",
+    "build/eco2/source/rtl/settings_copy.sv",
+    "build/eco2/source/rtl/stream_input.sv",
+    "build/eco2/source/rtl/trace_memory.sv",
+    "build/eco2/source/rtl/conj_multiplier.sv",
+    "build/eco2/source/rtl/normaliser.sv",
+    "build/eco2/source/rtl/cordic.sv",
+    "build/eco2/source/rtl/unwrap_memory.sv",
+    "build/eco2/source/rtl/unwrapper.sv",
+    "build/eco2/source/rtl/fade_counter.sv",
+    "build/eco2/source/rtl/differentiator.sv",
+    "build/eco2/source/rtl/scaler.sv",
+    "build/eco2/source/rtl/stream_output.sv",
+    "build/eco2/source/rtl/core_control.sv",
+    "build/eco2/source/rtl/apb_registers.sv",
+    "build/eco2/source/rtl/shimoni.sv"
   ],
   "inc": [],
   "clocks": [
@@ -50,11 +51,11 @@
   "bench": {
     "top": "shimoni_tb",
     "files": [
-      "tb/shimoni_tb.sv"
+      "build/eco2/source/tb/shimoni_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco2/source/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -73,7 +74,7 @@
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/shimoni_model.py",
+  "model": "build/eco2/source/model/shimoni_model.py",
   "macros": [
     "sky130_sram_2kbyte_1rw1r_32x512_8"
   ],
@@ -81,7 +82,7 @@
   "flow": {
     "config": "flow/config.mk",
     "sdc": [
-      "constraints/shimoni_func.sdc"
+      "constraints/eco2/shimoni_eco2_func.sdc"
     ]
   },
   "goal": {
diff -ruN -x __pycache__ -x cases a/rtl/apb_registers.sv b/rtl/apb_registers.sv
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -27,10 +27,13 @@
   input  logic        core_rst_n,
   input  logic        gap_toggle,
   input  logic        length_toggle,
-  input  logic [15:0] sweep_count
+  input  logic [15:0] sweep_count,
+  input  logic        fade_toggle,
+  input  logic [10:0] fade_held_count,
+  input  logic [15:0] fade_held_sweep
 );
 
-  localparam logic [31:0] Identifier = 32'h5348_0100;
+  localparam logic [31:0] Identifier = 32'h5348_0200;
   localparam logic [7:0]  ThresholdDefault = 8'h40;
   localparam logic [15:0] ScaleDefault = 16'h030C;
 
@@ -40,6 +43,7 @@
   localparam logic [7:0] AddressScale = 8'h0c;
   localparam logic [7:0] AddressStatus = 8'h10;
   localparam logic [7:0] AddressSweepCount = 8'h14;
+  localparam logic [7:0] AddressFadeCount = 8'h18;
 
   localparam int StatusLengthError = 3;
   localparam int StatusGapError = 4;
@@ -52,6 +56,7 @@
   logic        gap_toggle_sync;
   logic        length_toggle_sync;
   logic [15:0] sweep_count_gray;
+  logic        fade_toggle_sync;
 
   logic [7:0]  threshold;
   logic [15:0] scale;
@@ -60,6 +65,9 @@
   logic        gap_error;
   logic        gap_seen;
   logic        length_seen;
+  logic        fade_seen;
+  logic [10:0] fade_count;
+  logic [15:0] fade_sweep;
   logic [2:0]  settle_count;
 
   logic        core_reset;
@@ -86,6 +94,7 @@
   logic        error_ignored;
   logic        gap_event;
   logic        length_event;
+  logic        fade_event;
 
   // Synchronisers from the core. Both acknowledges reset to 1, so that after an
   // APB reset nothing starts until the core's acknowledge is seen low. The
@@ -139,6 +148,13 @@
     .q     (length_toggle_sync)
   );
 
+  synchroniser #(.Stages(3)) u_fade_toggle_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (fade_toggle),
+    .q     (fade_toggle_sync)
+  );
+
   synchroniser #(.Stages(2), .Width(16)) u_sweep_count_sync (
     .clk   (clk),
     .rst_n (rst_n),
@@ -163,6 +179,7 @@
       AddressScale:      read_value = {16'd0, scale};
       AddressStatus:     read_value = status;
       AddressSweepCount: read_value = {16'd0, sweep_count_binary};
+      AddressFadeCount:  read_value = {fade_sweep, 5'd0, fade_count};
       default:           read_value = '0;
     endcase
   end
@@ -170,14 +187,15 @@
   // Error answers
   always_comb begin
     case (paddr)
-      AddressId, AddressCtrl, AddressThreshold, AddressScale, AddressStatus, AddressSweepCount:
+      AddressId, AddressCtrl, AddressThreshold, AddressScale, AddressStatus, AddressSweepCount,
+      AddressFadeCount:
         mapped = 1'b1;
       default:
         mapped = 1'b0;
     endcase
   end
 
-  assign read_only = paddr == AddressId || paddr == AddressSweepCount;
+  assign read_only = paddr == AddressId || paddr == AddressSweepCount || paddr == AddressFadeCount;
   assign capture_refused = paddr == AddressCtrl && pwdata[0] && (capture_busy || core_reset);
 
   // A waited access phase is treated like a setup phase, so that a transfer
@@ -285,4 +303,27 @@
     end
   end
 
+  // Fade count. The holding register on the core side is stable for at least
+  // 1,024 core cycles after each toggle change, so it is copied whole one edge
+  // after the synchronised toggle changes. Toggle changes are ignored like the
+  // error events, and FADE_COUNT stays 0 while the core is in reset.
+  assign fade_event = fade_toggle_sync != fade_seen && !error_ignored;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fade_seen <= 1'b0;
+      fade_count <= '0;
+      fade_sweep <= '0;
+    end else begin
+      fade_seen <= fade_toggle_sync;
+      if (core_reset) begin
+        fade_count <= '0;
+        fade_sweep <= '0;
+      end else if (fade_event) begin
+        fade_count <= fade_held_count;
+        fade_sweep <= fade_held_sweep;
+      end
+    end
+  end
+
 endmodule
diff -ruN -x __pycache__ -x cases a/rtl/core_control.sv b/rtl/core_control.sv
--- a/rtl/core_control.sv
+++ b/rtl/core_control.sv
@@ -28,6 +28,7 @@
   input  logic        gap_error,
   input  logic        length_error,
   output logic [15:0] sweep_count,
+  output logic [15:0] sweep_binary,
   output logic        gap_toggle,
   output logic        length_toggle
 );
@@ -44,7 +45,6 @@
   logic capture_withdrawn;
   logic acknowledge_next;
 
-  logic [15:0] sweep_binary;
   logic [15:0] sweep_binary_next;
 
   synchroniser #(.Stages(2)) u_config_request_sync (
diff -ruN -x __pycache__ -x cases a/rtl/fade_counter.sv b/rtl/fade_counter.sv
--- a/rtl/fade_counter.sv
+++ b/rtl/fade_counter.sv
@@ -0,0 +1,73 @@
+// Faded bins of each measurement sweep, counted at the unwrapper's fade
+// compare. A sweep whose bin 1023 passes with TLAST and its good flag set
+// publishes its count and number into a holding register and changes the
+// publish toggle; the APB side copies the holding register on the toggle.
+module fade_counter
+  import shimoni_pkg::*;
+(
+  input  logic        clk,
+  input  logic        rst_n,
+
+  input  logic        end_valid,
+  input  beat_tag_t   end_tag,
+  input  logic [15:0] sweep_binary,
+
+  input  logic        compare_valid,
+  input  beat_tag_t   compare_tag,
+  input  logic        compare_faded,
+
+  output logic        publish,
+  output logic        number_load,
+  output logic        publish_toggle,
+  output logic [10:0] held_count,
+  output logic [15:0] held_sweep
+);
+
+  logic        clean_end;
+  logic [15:0] sweep_number;
+  logic [10:0] count;
+  logic [10:0] count_next;
+
+  assign clean_end = end_tag.last && end_tag.good && end_tag.bin == '1;
+
+  // SWEEP_COUNT's value from the sweep's own TLAST at stage 0, taken one edge
+  // later when the count has moved. The next clean end is at least 1,024 beats
+  // away, so the number holds until the publish.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      number_load <= 1'b0;
+    end else begin
+      number_load <= end_valid && clean_end;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (number_load) begin
+      sweep_number <= sweep_binary;
+    end
+  end
+
+  // count at the fade compare
+  assign count_next = (compare_tag.first ? 11'd0 : count) + 11'(compare_faded);
+  assign publish = compare_valid && compare_tag.last && compare_tag.good && compare_tag.enable
+                && compare_tag.bin == '1;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      count <= '0;
+      publish_toggle <= 1'b0;
+    end else if (compare_valid) begin
+      count <= count_next;
+      publish_toggle <= publish_toggle ^ publish;
+    end
+  end
+
+  // Holding register, stable from one publish to the next, so it has no reset
+  always_ff @(posedge clk) begin
+    if (publish) begin
+      held_count <= count_next;
+      held_sweep <= sweep_number;
+    end
+  end
+
+endmodule
diff -ruN -x __pycache__ -x cases a/rtl/shimoni.sv b/rtl/shimoni.sv
--- a/rtl/shimoni.sv
+++ b/rtl/shimoni.sv
@@ -121,6 +121,10 @@
   logic        gap_toggle;
   logic        length_toggle;
   logic [15:0] sweep_count;
+  logic [15:0] sweep_binary;
+  logic        fade_toggle;
+  logic [10:0] fade_held_count;
+  logic [15:0] fade_held_sweep;
 
   apb_registers u_apb_registers (
     .clk                 (apb_clk),
@@ -144,7 +148,10 @@
     .core_rst_n          (core_rst_n_flop),
     .gap_toggle          (gap_toggle),
     .length_toggle       (length_toggle),
-    .sweep_count         (sweep_count)
+    .sweep_count         (sweep_count),
+    .fade_toggle         (fade_toggle),
+    .fade_held_count     (fade_held_count),
+    .fade_held_sweep     (fade_held_sweep)
   );
 
   // Stage 0 and core control
@@ -200,6 +207,7 @@
     .gap_error           (gap_error),
     .length_error        (length_error),
     .sweep_count         (sweep_count),
+    .sweep_binary        (sweep_binary),
     .gap_toggle          (gap_toggle),
     .length_toggle       (length_toggle)
   );
@@ -444,6 +452,11 @@
   beat_tag_t   unwrap_tag;
   logic [23:0] unwrap_phase;
   logic [7:0]  unwrap_quality;
+  logic        fade_compare_valid;
+  beat_tag_t   fade_compare_tag;
+  logic        fade_compare_faded;
+  logic        fade_publish;
+  logic        fade_number_load;
 
   unwrap_memory u_unwrap_memory (
     .clk             (clk_unwrap),
@@ -522,9 +535,38 @@
     .out_valid      (unwrap_valid),
     .out_tag        (unwrap_tag),
     .unwrapped      (unwrap_phase),
-    .quality        (unwrap_quality)
+    .quality        (unwrap_quality),
+    .valid_compare  (fade_compare_valid),
+    .tag_compare    (fade_compare_tag),
+    .fade_compare   (fade_compare_faded)
+  );
+
+  // Fade count, published 17 cycles after bin 1023 leaves stage 0
+  fade_counter u_fade_counter (
+    .clk            (clk_unwrap),
+    .rst_n          (core_rst_n),
+    .end_valid      (input_valid),
+    .end_tag        (input_tag),
+    .sweep_binary   (sweep_binary),
+    .compare_valid  (fade_compare_valid),
+    .compare_tag    (fade_compare_tag),
+    .compare_faded  (fade_compare_faded),
+    .publish        (fade_publish),
+    .number_load    (fade_number_load),
+    .publish_toggle (fade_toggle),
+    .held_count     (fade_held_count),
+    .held_sweep     (fade_held_sweep)
   );
 
+  // Every load of the sweep number and every publish on an edge that the
+  // unwrap gate passes
+  always_ff @(posedge clk) begin
+    if (core_rst_n) begin
+      assert (enable_unwrap || scan_en || !(fade_publish || fade_number_load))
+        else $error("fade count load on an edge that the unwrap gate stops");
+    end
+  end
+
   // Slope, stages 20 to 22 + Window / 2
   logic               slope_valid;
   beat_tag_t          slope_tag;
diff -ruN -x __pycache__ -x cases a/rtl/unwrapper.sv b/rtl/unwrapper.sv
--- a/rtl/unwrapper.sv
+++ b/rtl/unwrapper.sv
@@ -22,11 +22,14 @@
   output logic         out_valid,
   output beat_tag_t    out_tag,
   output logic [23:0]  unwrapped,
-  output logic [7:0]   quality
+  output logic [7:0]   quality,
+
+  output logic         valid_compare,
+  output beat_tag_t    tag_compare,
+  output logic         fade_compare
 );
 
   // valid pipeline
-  logic valid_compare;
   logic valid_increment;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -69,13 +72,11 @@
   assign faded_before = stored_quality < threshold;
 
   // stage 17
-  beat_tag_t   tag_compare;
   logic [15:0] phase_compare;
   logic [23:0] stored_compare;
   logic [23:0] stored_previous;
   logic [23:0] delta_compare;
   logic [7:0]  quality_compare;
-  logic        fade_compare;
   logic        load_increment;
   logic [15:0] increment_compare;
 
