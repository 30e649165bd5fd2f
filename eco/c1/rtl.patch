--- a/cieza_ce.sv
+++ b/cieza_ce.sv
@@ -38,10 +38,10 @@
   logic         out_last_q;
 
   // Settings crossing
-  logic [72:0]  held_settings;
+  logic [73:0]  held_settings;
   logic         request;
   logic         ack;
-  logic [72:0]  pending_settings;
+  logic [73:0]  pending_settings;
   logic         pending_full;
   logic         apply;
 
@@ -55,6 +55,7 @@
   logic [4:0]   sp_shift;
   logic [15:0]  tp_mult;
   logic [4:0]   tp_shift;
+  logic         tp_clamp_full;
 
   // Layer control
   logic         layer_start;
@@ -220,7 +221,8 @@
     .sp_mult              (sp_mult),
     .sp_shift             (sp_shift),
     .tp_mult              (tp_mult),
-    .tp_shift             (tp_shift)
+    .tp_shift             (tp_shift),
+    .tp_clamp_full        (tp_clamp_full)
   );
 
   // Weight loader
@@ -406,6 +408,7 @@
     .round_result (round_result),
     .tp_mult      (tp_mult),
     .tp_shift     (tp_shift),
+    .clamp_full   (tp_clamp_full),
     .out_groups   (out_groups),
     .beat_valid   (beat_valid),
     .beat_last    (beat_last),
--- a/cieza_ring_segment.sv
+++ b/cieza_ring_segment.sv
@@ -8,7 +8,7 @@
   input  logic        ring_capture,
   input  logic        ring_in,
   output logic        ring_out,
-  output logic [72:0] held_settings,
+  output logic [73:0] held_settings,
   output logic        request,
   input  logic        ack,
   input  logic        pending_full,
@@ -96,7 +96,7 @@
   // them when a ring reset arrives.
   always_ff @(posedge ring_clk) begin
     if (update_accept)
-      held_settings <= segment[72:0];
+      held_settings <= segment[73:0];
   end
 
   // Raise the request, drop it on the acknowledge
@@ -117,7 +117,7 @@
     if (ring_reset)
       segment <= '0;
     else if (ring_capture)
-      segment <= {status, held_settings};
+      segment <= {status, held_settings[72:0]};
     else if (ring_shift)
       segment <= {ring_in, segment[77:1]};
   end
--- a/cieza_sequencer.sv
+++ b/cieza_sequencer.sv
@@ -5,7 +5,7 @@
 ) (
   input  logic        clk,
   input  logic        core_reset,
-  input  logic [72:0] pending_settings,
+  input  logic [73:0] pending_settings,
   input  logic        pending_full,
   output logic        apply,
   input  logic        sp_loaded,
@@ -33,7 +33,8 @@
   output logic [15:0] sp_mult,
   output logic [4:0]  sp_shift,
   output logic [15:0] tp_mult,
-  output logic [4:0]  tp_shift
+  output logic [4:0]  tp_shift,
+  output logic        tp_clamp_full
 );
 
   typedef enum logic [1:0] {
@@ -45,7 +46,7 @@
 
   state_t      state_q;
   state_t      state_next;
-  logic [72:0] settings_q;
+  logic [73:0] settings_q;
   logic        keep_sp_weights;
   logic        keep_tp_weights;
   logic        weights_ready;
@@ -71,6 +72,7 @@
   assign tp_shift = settings_q[70:66];
   assign keep_sp_weights = settings_q[71];
   assign keep_tp_weights = settings_q[72];
+  assign tp_clamp_full = settings_q[73];
 
   // Count spatial groups
   assign last_group = 3'((8 * 32'(mid_groups) + SPATIAL_COLUMNS - 1) / SPATIAL_COLUMNS - 1);
--- a/cieza_settings_sync.sv
+++ b/cieza_settings_sync.sv
@@ -3,10 +3,10 @@
 module cieza_settings_sync (
   input  logic        clk,
   input  logic        core_reset,
-  input  logic [72:0] held_settings,
+  input  logic [73:0] held_settings,
   input  logic        request,
   output logic        ack,
-  output logic [72:0] pending_settings,
+  output logic [73:0] pending_settings,
   output logic        pending_full,
   input  logic        apply
 );
--- a/cieza_temporal_lane.sv
+++ b/cieza_temporal_lane.sv
@@ -6,6 +6,7 @@
   input  logic [15:0] tp_mult,
   input  logic [30:0] rounding,
   input  logic [4:0]  shift,
+  input  logic        clamp_full,
   input  logic [2:0]  stage_enable,
   input  logic [3:0]  byte_load,
   output logic [31:0] channel_bytes,
@@ -22,6 +23,8 @@
   logic        [7:0]  clamped;
   logic               at_minimum;
   logic        [7:0]  symmetric;
+  logic               full_bit0;
+  logic        [7:0]  result;
 
   // Copy the multiplier into the lane
   // The setting is static while a layer runs. One copy a lane, placed with
@@ -76,11 +79,17 @@
   // Report a result outside -127..127
   assign saturated = clamp_high | at_minimum;
 
+  // Select the clamp
+  // A0's clamp differs from the symmetric one only in bit 0, which is
+  // rebuilt from the range detectors.
+  assign full_bit0 = clamp_high | (value_q[0] & ~clamp_low);
+  assign result = {symmetric[7:1], clamp_full ? full_bit0 : symmetric[0]};
+
   // Store the result in its round's byte
   always_ff @(posedge clk) begin
     for (int r = 0; r < 4; r++) begin
       if (byte_load[r])
-        channel_bytes[8 * r +: 8] <= symmetric;
+        channel_bytes[8 * r +: 8] <= result;
     end
   end
 
--- a/cieza_temporal_requant.sv
+++ b/cieza_temporal_requant.sv
@@ -8,6 +8,7 @@
   input  logic [95:0]  round_result,
   input  logic [15:0]  tp_mult,
   input  logic [4:0]   tp_shift,
+  input  logic         clamp_full,
   input  logic [1:0]   out_groups,
   output logic         beat_valid,
   output logic         beat_last,
@@ -74,6 +75,7 @@
     .tp_mult       (tp_mult),
     .rounding      (rounding_q),
     .shift         (tp_shift),
+    .clamp_full    (clamp_full),
     .stage_enable  (stage_enable),
     .byte_load     (byte_load),
     .channel_bytes (lane_bytes[0]),
@@ -86,6 +88,7 @@
     .tp_mult       (tp_mult),
     .rounding      (rounding_q),
     .shift         (tp_shift),
+    .clamp_full    (clamp_full),
     .stage_enable  (stage_enable),
     .byte_load     (byte_load),
     .channel_bytes (lane_bytes[1]),
@@ -98,6 +101,7 @@
     .tp_mult       (tp_mult),
     .rounding      (rounding_q),
     .shift         (tp_shift),
+    .clamp_full    (clamp_full),
     .stage_enable  (stage_enable),
     .byte_load     (byte_load),
     .channel_bytes (lane_bytes[2]),
@@ -110,6 +114,7 @@
     .tp_mult       (tp_mult),
     .rounding      (rounding_q),
     .shift         (tp_shift),
+    .clamp_full    (clamp_full),
     .stage_enable  (stage_enable),
     .byte_load     (byte_load),
     .channel_bytes (lane_bytes[3]),
