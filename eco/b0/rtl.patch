--- a/cieza_ce.sv
+++ b/cieza_ce.sv
@@ -62,6 +62,7 @@
   logic         weight_open;
   logic         weight_open_next;
   logic         framing_error;
+  logic         saturation;
 
   // Weight loads
   logic         sp_loaded;
@@ -170,7 +171,8 @@
     .ack           (ack),
     .pending_full  (pending_full),
     .layer_running (layer_running),
-    .framing_error (framing_error)
+    .framing_error (framing_error),
+    .saturation    (saturation)
   );
 
   cieza_settings_sync u_settings (
@@ -408,7 +410,8 @@
     .beat_valid   (beat_valid),
     .beat_last    (beat_last),
     .beat_data    (beat_data),
-    .requant_idle (requant_idle)
+    .requant_idle (requant_idle),
+    .saturation   (saturation)
   );
 
   // Output skid
--- a/cieza_ring_segment.sv
+++ b/cieza_ring_segment.sv
@@ -13,7 +13,8 @@
   input  logic        ack,
   input  logic        pending_full,
   input  logic        layer_running,
-  input  logic        framing_error
+  input  logic        framing_error,
+  input  logic        saturation
 );
 
   localparam logic [2:0] SETTLE_CYCLES = 3'd4;
@@ -23,7 +24,7 @@
   logic        pending_full_sync;
   logic        layer_running_sync;
   logic        framing_error_sync;
-  logic        saturation;
+  logic        saturation_sync;
   logic [2:0]  settle_count;
   logic        settling;
   logic        commit_open;
@@ -64,9 +65,13 @@
     .sync_out (framing_error_sync)
   );
 
-  // Tie off the saturation bit
-  cieza_tie_low u_saturation_tie (
-    .low (saturation)
+  // Synchronize the saturation flag
+  // Like the other status synchronizers it has no reset. The core keeps the
+  // flag over a ring reset, and the first capture after it reads the flag.
+  cieza_sync u_saturation_sync (
+    .clk      (ring_clk),
+    .async_in (saturation),
+    .sync_out (saturation_sync)
   );
 
   // Count the settle time after reset
@@ -105,7 +110,7 @@
   end
 
   // Gather the status
-  assign status = {saturation, framing_error_sync, layer_running_sync, pending_full_sync, commit_open};
+  assign status = {saturation_sync, framing_error_sync, layer_running_sync, pending_full_sync, commit_open};
 
   // Capture or shift the segment
   always_ff @(posedge ring_clk) begin
--- a/cieza_temporal_lane.sv
+++ b/cieza_temporal_lane.sv
@@ -8,7 +8,8 @@
   input  logic [4:0]  shift,
   input  logic [2:0]  stage_enable,
   input  logic [3:0]  byte_load,
-  output logic [31:0] channel_bytes
+  output logic [31:0] channel_bytes,
+  output logic        saturated
 );
 
   (* keep *) logic [15:0] multiplier_q;
@@ -19,6 +20,8 @@
   (* keep *) logic    clamp_high;
   (* keep *) logic    clamp_low;
   logic        [7:0]  clamped;
+  logic               at_minimum;
+  logic        [7:0]  symmetric;
 
   // Copy the multiplier into the lane
   // The setting is static while a layer runs. One copy a lane, placed with
@@ -64,13 +67,20 @@
       clamped = value_q[7:0];
   end
 
+  // Raise -128 to -127
+  // The mux output is 0x80 for every value below -127, an exact -128
+  // included, so setting bit 0 there gives the symmetric clamp.
+  assign at_minimum = (clamped == 8'h80);
+  assign symmetric = {clamped[7:1], clamped[0] | at_minimum};
+
+  // Report a result outside -127..127
+  assign saturated = clamp_high | at_minimum;
+
   // Store the result in its round's byte
-  // Keep other logic off the path from the clamp mux to these flops, because
-  // the symmetric clamp of the B0 respin is patched in here from spare cells.
   always_ff @(posedge clk) begin
     for (int r = 0; r < 4; r++) begin
       if (byte_load[r])
-        channel_bytes[8 * r +: 8] <= clamped;
+        channel_bytes[8 * r +: 8] <= symmetric;
     end
   end
 
--- a/cieza_temporal_requant.sv
+++ b/cieza_temporal_requant.sv
@@ -12,7 +12,8 @@
   output logic         beat_valid,
   output logic         beat_last,
   output logic [127:0] beat_data,
-  output logic         requant_idle
+  output logic         requant_idle,
+  output logic         saturation
 );
 
   logic [3:1]  stage_valid_q;
@@ -25,6 +26,8 @@
   logic        beat_valid_q;
   logic        beat_last_q;
   logic [31:0] lane_bytes [4];
+  logic [3:0]  lane_saturated;
+  logic        saturation_q;
 
   // Step the requantizer stages
   always_ff @(posedge clk) begin
@@ -73,7 +76,8 @@
     .shift         (tp_shift),
     .stage_enable  (stage_enable),
     .byte_load     (byte_load),
-    .channel_bytes (lane_bytes[0])
+    .channel_bytes (lane_bytes[0]),
+    .saturated     (lane_saturated[0])
   );
 
   cieza_temporal_lane u_lane1 (
@@ -84,7 +88,8 @@
     .shift         (tp_shift),
     .stage_enable  (stage_enable),
     .byte_load     (byte_load),
-    .channel_bytes (lane_bytes[1])
+    .channel_bytes (lane_bytes[1]),
+    .saturated     (lane_saturated[1])
   );
 
   cieza_temporal_lane u_lane2 (
@@ -95,7 +100,8 @@
     .shift         (tp_shift),
     .stage_enable  (stage_enable),
     .byte_load     (byte_load),
-    .channel_bytes (lane_bytes[2])
+    .channel_bytes (lane_bytes[2]),
+    .saturated     (lane_saturated[2])
   );
 
   cieza_temporal_lane u_lane3 (
@@ -106,9 +112,20 @@
     .shift         (tp_shift),
     .stage_enable  (stage_enable),
     .byte_load     (byte_load),
-    .channel_bytes (lane_bytes[3])
+    .channel_bytes (lane_bytes[3]),
+    .saturated     (lane_saturated[3])
   );
 
+  // Hold the saturation flag
+  always_ff @(posedge clk) begin
+    if (core_reset)
+      saturation_q <= 1'b0;
+    else if (stage_valid_q[3] & (|lane_saturated))
+      saturation_q <= 1'b1;
+  end
+
+  assign saturation = saturation_q;
+
   // Push the beat after its last round
   always_ff @(posedge clk) begin
     if (core_reset)
