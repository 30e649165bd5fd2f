--- a/cieza_ring_segment.sv
+++ b/cieza_ring_segment.sv
@@ -75,9 +75,9 @@
   );
 
   // Count the settle time after reset
-  // A request dropped by the reset can still be in the core's synchronizer,
-  // and its acknowledge is not seen here yet. Updates stay refused meanwhile,
-  // so the held settings cannot change under the core's copy.
+  // The acknowledge synchronizer has no reset, so after power-up it can
+  // hold a stale acknowledge that would close a new request early. Updates
+  // stay refused until it has been flushed.
   always_ff @(posedge ring_clk) begin
     if (ring_reset)
       settle_count <= SETTLE_CYCLES;
@@ -100,10 +100,11 @@
   end
 
   // Raise the request, drop it on the acknowledge
+  // A ring reset keeps an open request, so that every accepted commit is
+  // either taken by the core or dropped by a core reset, and commit_open
+  // shows it until the handshake ends.
   always_ff @(posedge ring_clk) begin
-    if (ring_reset)
-      request <= 1'b0;
-    else if (update_accept)
+    if (update_accept)
       request <= 1'b1;
     else if (ack_sync)
       request <= 1'b0;
--- a/cieza_settings_sync.sv
+++ b/cieza_settings_sync.sv
@@ -31,9 +31,12 @@
   end
 
   // Acknowledge until the request drops
+  // The acknowledge is held high in reset, so the core drops every commit
+  // that the reset meets, the ring side refuses updates meanwhile, and a
+  // request left high from power-up is closed without a copy.
   always_ff @(posedge clk) begin
     if (core_reset)
-      ack <= 1'b0;
+      ack <= 1'b1;
     else if (take)
       ack <= 1'b1;
     else if (!request_sync)
