--- a/cieza_input_reader.sv
+++ b/cieza_input_reader.sv
@@ -39,8 +39,11 @@
   logic [7:0]   buffer_address1;
 
   // Activation skid
+  // The beat's data is read only with its valid, so the skid may load on
+  // its ready alone (C0)
   cieza_stream_skid #(
-    .WIDTH (129)
+    .WIDTH         (129),
+    .LOAD_ON_READY (1'b1)
   ) u_act_skid (
     .clk       (clk),
     .rst       (core_reset),
--- a/cieza_stream_skid.sv
+++ b/cieza_stream_skid.sv
@@ -1,7 +1,11 @@
 // Stream skid buffer
 
 module cieza_stream_skid #(
-  parameter int WIDTH = 128
+  parameter int WIDTH = 128,
+  // Load the data registers on the registered ready instead of on a
+  // handshake, so that in_valid reaches only flop inputs and never the
+  // enable of a clock gate (C0, for input ports with outside delays)
+  parameter bit LOAD_ON_READY = 1'b0
 ) (
   input  logic             clk,
   input  logic             rst,
@@ -39,8 +43,10 @@
       spare_valid_q <= spare_valid_next;
   end
 
+  // Loading on the ready alone is safe: a registered ready implies an
+  // empty spare register, and a load without a beat leaves it empty
   always_ff @(posedge clk) begin
-    if (take & ~main_free)
+    if ((LOAD_ON_READY ? in_ready_q : take) & ~main_free)
       spare_data_q <= in_data;
   end
 
@@ -55,7 +61,7 @@
   always_ff @(posedge clk) begin
     if (main_free & spare_valid_q)
       main_data_q <= spare_data_q;
-    else if (main_free & take)
+    else if (main_free & (LOAD_ON_READY ? in_ready_q : take))
       main_data_q <= in_data;
   end
 
--- a/cieza_weight_loader.sv
+++ b/cieza_weight_loader.sv
@@ -37,8 +37,11 @@
   // Weight skid
   // The ready for the next cycle follows the sequencer's next state, so the
   // port closes in the first cycle of a layer.
+  // The beat's fields are read only with its valid, so the skid may load
+  // on its ready alone (C0)
   cieza_stream_skid #(
-    .WIDTH (258)
+    .WIDTH         (258),
+    .LOAD_ON_READY (1'b1)
   ) u_wgt_skid (
     .clk       (clk),
     .rst       (core_reset),
