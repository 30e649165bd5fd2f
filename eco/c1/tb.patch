--- a/cieza_ce_b0_tb.sv
+++ b/cieza_ce_b0_tb.sv
@@ -1,10 +1,11 @@
-// Cieza-CE B0 testbench
+// Cieza-CE B0 and C1 testbench
 
 `timescale 1ns / 1ps
 
 module cieza_ce_b0_tb;
 
-`include "tb/cieza_ce_bench.svh"
+// Include the patched header of this copy, not the one in tb/
+`include "build/cieza_ce_c1/tb/cieza_ce_bench.svh"
 
   // Temporal clamp of B0
   localparam int RESULT_LOW = -127;
@@ -185,6 +186,7 @@
     layer_case[layer] = name;
     layer_number[layer] = 0;
     layer_settings[layer] = settings;
+    layer_clamp_full[layer] = 1'b0;
     layer_frames[layer] = frames;
     layer_sp_words[layer] = sp_words;
     layer_tp_words[layer] = tp_words;
@@ -306,16 +308,16 @@
                    name, mid, outs, frames, tp_mult, tp_shift, layer_first_saturation[layer]));
   endtask
 
-  // Read a B0 case
+  // Read a B0 or C1 case
   // flag.hex tells whether a layer has a result beyond the clamp but not
   // where, so a saturating layer is marked -2, one that can set the flag
   // from its first beat on.
   logic [31:0] flag_file [MAX_LAYERS];
 
-  task automatic load_b0_case(input string name, output int first);
+  task automatic load_flag_case(input string cases, input string name, output int first);
     string folder;
     folder = case_folder;
-    case_folder = "tests/cases_b0";
+    case_folder = cases;
     load_case(name, first);
     for (int i = 0; i < MAX_LAYERS; i++) begin
       flag_file[i] = '1;
@@ -332,10 +334,32 @@
     temporal_image_valid = 1'b0;
   endtask
 
+  task automatic load_b0_case(input string name, output int first);
+    load_flag_case("tests/cases_b0", name, first);
+  endtask
+
+  // A C1 case gives each layer's tp_clamp_full in bit 73 of settings.hex,
+  // and its expected outputs follow it
+  task automatic load_c1_case(input string name, output int first);
+    load_flag_case("tests/cases_c1", name, first);
+  endtask
+
+  // A0's clamp somewhere in the plan
+  function automatic bit plan_clamp_full();
+    for (int item = 0; item < item_total; item++) begin
+      if (item_clamp_full[item]) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
   // Clamp seen at the port
-  // No B0 output channel can carry 0x80, the padding channels included.
+  // No B0 output channel can carry 0x80, the padding channels included. A
+  // plan with a tp_clamp_full layer is left to the output check, which
+  // compares every beat with the model.
   always @(negedge clk) begin
-    if (checks_armed && !core_in_reset && out_valid) begin
+    if (checks_armed && !core_in_reset && out_valid && !plan_clamp_full()) begin
       for (int channel = 0; channel < 16; channel++) begin
         if (out_data[8 * channel +: 8] == 8'h80) begin
           fail($sformatf("output channel %0d carries 0x80 (-128), outside the B0 clamp of -127..127", channel));
@@ -959,10 +983,331 @@
     wait_status(73, 1'b0, 20, "after both resets");
   endtask
 
+  // C1 tests
+  // Case layers carry tp_clamp_full in bit 73 of their settings, commit_items
+  // writes it into bit 73 of the commit, and their expected outputs follow it.
+  // Every other test commits with bit 73 clear, so it runs under B0's clamp.
+
+  // Expected outputs of 0x80 in the plan on one lane
+  function automatic int plan_minimum_outputs(input int lane);
+    int count;
+    count = 0;
+    for (int beat = 0; beat < exp_total; beat++) begin
+      for (int channel = lane; channel < 16; channel += LANES) begin
+        count += (out_store[exp_order[beat]][8 * channel +: 8] == 8'h80);
+      end
+    end
+    return count;
+  endfunction
+
+  // Run a plan of C1 case layers and count its outputs of -128 by lane
+  int minimum_outputs [LANES];
+
+  task automatic c1_run(input string what);
+    for (int lane = 0; lane < LANES; lane++) begin
+      minimum_outputs[lane] += plan_minimum_outputs(lane);
+    end
+    plan_run_watch(what);
+    note($sformatf("%s: flag reads %0d after the plan", what, flag_model));
+  endtask
+
+  // A0's clamp from tp_clamp_full on saturating layers
+  // The flag keeps B0's meaning: -128 alone on any lane sets it, as do 128
+  // and -129 alone, and -127 and 127 leave it clear. The idle checks after
+  // each plan also read commit_open, not the held tp_clamp_full, at bit 73.
+  task automatic test_c1_clamp();
+    int clamp_case;
+    load_c1_case("clamp", clamp_case);
+    traffic_random(1);
+    for (int lane = 0; lane < LANES; lane++) begin
+      minimum_outputs[lane] = 0;
+    end
+    expect_flag(1'b0, "after reset");
+
+    // Results at -127 and 127, then every rail
+    plan_clear();
+    plan_add(clamp_case, 0, 0, 1'b0);
+    plan_add(clamp_case + 1, 0, 0, 1'b0);
+    c1_run("-127 and 127, then every rail, under tp_clamp_full 1");
+    core_reset_clear(1'b0);
+
+    // -128 alone on each lane
+    for (int lane = 0; lane < LANES; lane++) begin
+      plan_clear();
+      plan_add(clamp_case + 2 + lane, 0, 0, 1'b0);
+      c1_run($sformatf("-128 alone on lane %0d under tp_clamp_full 1", lane));
+      core_reset_clear(1'b0);
+    end
+
+    // 128 alone, then -129 alone
+    plan_clear();
+    plan_add(clamp_case + 6, 0, 0, 1'b0);
+    c1_run("128 alone under tp_clamp_full 1");
+    core_reset_clear(1'b0);
+    plan_clear();
+    plan_add(clamp_case + 7, 0, 0, 1'b0);
+    c1_run("-129 alone under tp_clamp_full 1");
+
+    for (int lane = 0; lane < LANES; lane++) begin
+      note($sformatf("lane %0d: %0d outputs of 0x80 (-128) matched", lane, minimum_outputs[lane]));
+      if (minimum_outputs[lane] < 8) begin
+        fail($sformatf("lane %0d had only %0d outputs of 0x80 to judge A0's clamp on", lane, minimum_outputs[lane]));
+      end
+    end
+  endtask
+
+  // Commit each plan item while the one before it gives output
+  // A commit taken into the pending register while a layer runs must leave
+  // that layer's clamp alone, so enough of the layer must remain to show it.
+  task automatic commit_while_running();
+    for (int item = 0; item < item_total; item++) begin
+      int taken;
+      if (item > 0) begin
+        wait (exp_pos >= item_out_start[item - 1] + 16);
+      end
+      commit_item(item);
+      if (item > 0) begin
+        wait_status(74, 1'b1, 20, "commit taken while a layer runs");
+        taken = exp_pos;
+        expect_status(-1, 1, 1, "commit pending while a layer runs");
+        note($sformatf("tp_clamp_full %0d pending from beat %0d of %s, which runs with tp_clamp_full %0d",
+                       item_clamp_full[item], taken - item_out_start[item - 1], layer_name(item_layer[item - 1]),
+                       item_clamp_full[item - 1]));
+        if (item_out_start[item] - taken < 32) begin
+          fail($sformatf("commit pending only %0d beats before the end of the running layer", item_out_start[item] - taken));
+        end
+      end
+    end
+  endtask
+
+  // tp_clamp_full changed between layers in one run
+  task automatic test_c1_switch();
+    int switch_case;
+    load_c1_case("switch", switch_case);
+    traffic_random(1);
+    expect_flag(1'b0, "after reset");
+    plan_clear();
+    plan_case(switch_case, 4);
+    note($sformatf("clamp settings 1, 0, 1 and 0: %0d output beats, every lane at or below -128 on every beat", exp_total));
+    fork
+      wait_outputs("clamp settings 1, 0, 1 and 0");
+      commit_while_running();
+    join
+    check_idle("clamp settings 1, 0, 1 and 0");
+    flag_model = 1'b1;
+    expect_flag(1'b1, "after the clamp settings 1, 0, 1 and 0");
+  endtask
+
+  // Capture in the first ring cycle after a ring reset, the flag unjudged
+  task automatic ring_status_after_reset(output logic [77:0] word);
+    logic seen;
+    while (ring_in_reset) begin
+      ring_tick(1'b0, 1'b0, 1'b0, 1'b0, seen);
+    end
+    ring_capture_exchange('0, word);
+  endtask
+
+  // Resets against the clamp setting
+  // A ring reset alone keeps the running and pending tp_clamp_full. A core
+  // reset, alone or with a ring reset, clears both, so the clamp is B0's
+  // until a commit sets it, and the held copy of an earlier commit is not
+  // taken again.
+  task automatic test_c1_resets();
+    int switch_case;
+    int full_kept;
+    int symmetric_kept;
+    realtime start;
+    logic [77:0] word;
+    load_c1_case("switch", switch_case);
+    full_kept = switch_case + 2;
+    symmetric_kept = switch_case + 1;
+    traffic_smooth();
+
+    // Ring reset alone in mid-layer with the next layer pending
+    plan_clear();
+    plan_add(switch_case, 0, 0, 1'b0);
+    plan_add(full_kept, 0, 0, 1'b0);
+    fork
+      wait_outputs("ring reset alone under tp_clamp_full 1");
+      begin
+        commit_item(0);
+        wait (exp_pos >= 16);
+        commit_item(1);
+        wait_status(74, 1'b1, 20, "second layer pending");
+        wait (exp_pos >= 48);
+        ring_acquire();
+        note($sformatf("ring reset alone at output beat %0d, a tp_clamp_full 1 layer running and another pending", exp_pos));
+        ring_reset_pulse(4);
+        ring_status_after_reset(word);
+        ring_release();
+        if (word[75:74] !== 2'b11) begin
+          fail($sformatf("ring reset alone: layer_running %0d and pending_full %0d, expected both kept", word[75], word[74]));
+        end
+        note("first capture after the ring reset: layer running, next layer pending");
+      end
+    join
+    check_idle("ring reset alone under tp_clamp_full 1");
+    flag_model = 1'b1;
+    expect_flag(1'b1, "after the ring reset");
+
+    // Ring reset alone while a tp_clamp_full 1 layer waits for its frames
+    plan_clear();
+    plan_add(full_kept, 0, 0, 1'b0);
+    act_allowed = 0;
+    commit_item(0);
+    wait_status(75, 1'b1, 20, "layer waiting for frames");
+    ring_acquire();
+    note("ring reset alone while a tp_clamp_full 1 layer waits for its frames");
+    ring_reset_pulse(4);
+    ring_status_after_reset(word);
+    ring_release();
+    act_allowed = MAX_ACT_ORDER;
+    wait_outputs("frames after a ring reset");
+    check_idle("frames after a ring reset");
+
+    // Core reset alone in mid-layer with the next tp_clamp_full 1 commit pending
+    plan_clear();
+    plan_add(full_kept, 0, 0, 1'b0);
+    commit_item(0);
+    wait (exp_pos >= 16);
+    commit_item(0);
+    wait_status(74, 1'b1, 20, "tp_clamp_full 1 commit pending");
+    wait (exp_pos >= 48);
+    note($sformatf("core reset alone at output beat %0d, a tp_clamp_full 1 layer running and another pending", exp_pos));
+    core_reset_clear(1'b0);
+    wait_cycles(200);
+    expect_status(0, 0, 0, "core reset alone: running layer and pending commit dropped");
+
+    // B0's clamp from the next commit, then A0's from the one after
+    plan_add(symmetric_kept, 0, 0, 1'b0);
+    c1_run("tp_clamp_full 0 after a core reset");
+    core_reset_clear(1'b0);
+    plan_clear();
+    plan_add(full_kept, 0, 0, 1'b0);
+    c1_run("tp_clamp_full 1 after a core reset");
+
+    // Both resets together in mid-layer, then B0's clamp from the next commit
+    plan_clear();
+    plan_add(full_kept, 0, 0, 1'b0);
+    commit_item(0);
+    wait (exp_pos >= 48);
+    ring_acquire();
+    note($sformatf("both resets at output beat %0d, a tp_clamp_full 1 layer running", exp_pos));
+    rst_n = 1'b0;
+    ring_rst_n = 1'b0;
+    start = $realtime;
+    repeat (4) ring_point();
+    ring_rst_n = 1'b1;
+    plan_clear();
+    flag_model = 1'b0;
+    while ($realtime < start + core_reset_length()) begin
+      ring_point();
+    end
+    rst_n = 1'b1;
+    framing_expect = 0;
+    ring_after_reset("both resets together");
+    ring_release();
+    wait_cycles(200);
+    expect_status(0, 0, 0, "both resets: running layer dropped");
+    plan_add(symmetric_kept, 0, 0, 1'b0);
+    c1_run("tp_clamp_full 0 after both resets");
+
+    // A tp_clamp_full 1 commit open across a core reset is taken after it
+    core_reset_begin(start);
+    plan_clear();
+    flag_model = 1'b0;
+    plan_add(full_kept, 0, 0, 1'b0);
+    commit_item(0);
+    expect_status(1, 0, 0, "tp_clamp_full 1 commit open while the core is in reset");
+    core_reset_end(start, core_reset_length());
+    plan_run("tp_clamp_full 1 commit open across a core reset", 1'b0);
+    flag_model = 1'b1;
+    expect_flag(1'b1, "after the commit open across a core reset");
+  endtask
+
+  // A commit held behind a pending one
+  // Two layers wait behind the running one with different tp_clamp_full,
+  // the second in the pending register and the third in the held settings.
+  task automatic test_c1_ahead();
+    int switch_case;
+    load_c1_case("switch", switch_case);
+    traffic_random(1);
+    expect_flag(1'b0, "after reset");
+    plan_clear();
+    plan_case(switch_case, 3);
+    act_allowed = 0;
+    fork
+      wait_outputs("clamp settings 1, 0 and 1, two commits ahead");
+      begin
+        commit_item(0);
+        wait_status(75, 1'b1, 20, "first layer waiting for frames");
+        commit_item(1);
+        wait_status(74, 1'b1, 20, "second layer pending");
+        commit_item(2);
+        expect_status(1, 1, 1, "third commit held behind the pending one");
+        note("tp_clamp_full 1 running, 0 pending and 1 held");
+        act_allowed = MAX_ACT_ORDER;
+      end
+    join
+    check_idle("clamp settings 1, 0 and 1, two commits ahead");
+    flag_model = 1'b1;
+    expect_flag(1'b1, "after the clamp settings 1, 0 and 1");
+  endtask
+
+  // Reset both domains and empty the case store before the next test of a run
+  task automatic start_next();
+    realtime start;
+    core_reset_begin(start);
+    ring_rst_n = 1'b0;
+    plan_clear();
+    traffic_smooth();
+    layer_total = 0;
+    act_fill = 0;
+    out_fill = 0;
+    sp_fill = 0;
+    tp_fill = 0;
+    spatial_uniform = 1'b0;
+    temporal_image_valid = 1'b0;
+    step_total = 0;
+    exact_latency_reads = 0;
+    flag_model = 1'b0;
+    repeat (4) ring_point();
+    ring_rst_n = 1'b1;
+    core_reset_end(start, core_reset_length());
+    repeat (8) ring_point();
+    wait_cycles(4);
+  endtask
+
+  task automatic run_test(input string name);
+    note($sformatf("test %s", name));
+    case (name)
+      "workload": test_workload();
+      "stress": test_stress();
+      "channels": test_channels();
+      "backpressure": test_backpressure();
+      "weights": test_weights();
+      "ring": test_ring();
+      "resets": test_resets();
+      "handshake": test_handshake();
+      "b0_clamp": test_b0_clamp();
+      "b0_flag": test_b0_flag();
+      "b0_rings": test_b0_rings();
+      "c1_clamp": test_c1_clamp();
+      "c1_switch": test_c1_switch();
+      "c1_resets": test_c1_resets();
+      "c1_ahead": test_c1_ahead();
+      default: fail({"unknown test ", name});
+    endcase
+    note($sformatf("test %s finished", name));
+  endtask
+
   // Main sequence
   // The A0 runs repeat here on the A0 cases moved to the B0 clamp, with the
-  // flag left unjudged.
+  // flag left unjudged. A run may name several tests, separated by commas,
+  // since a design's bench takes twelve runs at most; both domains are reset
+  // between two of them.
   initial begin
+    string rest;
     $timeformat(-9, 3, " ns", 12);
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -975,21 +1320,21 @@
     #1;
     note($sformatf("test %s, seed %0d, clk period %0.3f ns, ring_clk period %0.3f ns", test_name, seed, clk_period, RING_PERIOD));
     start_clean();
-    case (test_name)
-      "workload": test_workload();
-      "stress": test_stress();
-      "channels": test_channels();
-      "backpressure": test_backpressure();
-      "weights": test_weights();
-      "ring": test_ring();
-      "resets": test_resets();
-      "handshake": test_handshake();
-      "b0_clamp": test_b0_clamp();
-      "b0_flag": test_b0_flag();
-      "b0_rings": test_b0_rings();
-      default: fail({"unknown test ", test_name});
-    endcase
-    note($sformatf("test %s finished", test_name));
+
+    // Run each test of the list
+    rest = test_name;
+    while (rest.len() > 0) begin
+      int cut;
+      cut = 0;
+      while (cut < rest.len() && rest[cut] != ",") begin
+        cut++;
+      end
+      if (rest != test_name) begin
+        start_next();
+      end
+      run_test(rest.substr(0, cut - 1));
+      rest = (cut < rest.len()) ? rest.substr(cut + 1, rest.len() - 1) : "";
+    end
     $display("BENCH PASS");
     $finish;
   end
--- a/cieza_ce_bench.svh
+++ b/cieza_ce_bench.svh
@@ -180,6 +180,7 @@
   string        layer_case [MAX_LAYERS];
   int           layer_number [MAX_LAYERS];
   logic [72:0]  layer_settings [MAX_LAYERS];
+  bit           layer_clamp_full [MAX_LAYERS];
   int           layer_frames [MAX_LAYERS];
   int           layer_sp_words [MAX_LAYERS];
   int           layer_tp_words [MAX_LAYERS];
@@ -272,6 +273,7 @@
       layer_case[layer] = name;
       layer_number[layer] = i;
       layer_settings[layer] = settings;
+      layer_clamp_full[layer] = settings_file[i][73];
       layer_frames[layer] = int'(counts_file[4 * i]);
       layer_sp_words[layer] = int'(counts_file[4 * i + 1]);
       layer_tp_words[layer] = int'(counts_file[4 * i + 2]);
@@ -309,12 +311,15 @@
 
     // Move results of -128 to the B0 clamp
     // An A0 output of 0x80 comes from a value at or below -128, which B0
-    // clamps to -127, and every other output is the same in both.
-    if (symmetric_clamp) begin
-      for (int i = out_fill; i < out_fill + out_need; i++) begin
-        for (int channel = 0; channel < 16; channel++) begin
-          if (out_store[i][8 * channel +: 8] == 8'h80) begin
-            out_store[i][8 * channel +: 8] = 8'h81;
+    // clamps to -127, and every other output is the same in both. A layer
+    // whose tp_clamp_full is set keeps A0's clamp.
+    for (int layer = first; layer < first + layers; layer++) begin
+      if (symmetric_clamp && !layer_clamp_full[layer]) begin
+        for (int i = layer_out_base[layer]; i < layer_out_base[layer] + FRAME_PIXELS * layer_frames[layer]; i++) begin
+          for (int channel = 0; channel < 16; channel++) begin
+            if (out_store[i][8 * channel +: 8] == 8'h80) begin
+              out_store[i][8 * channel +: 8] = 8'h81;
+            end
           end
         end
       end
@@ -350,6 +355,7 @@
   int           item_total = 0;
   int           item_layer [MAX_ITEMS];
   logic [72:0]  item_settings [MAX_ITEMS];
+  bit           item_clamp_full [MAX_ITEMS];
   int           item_act_start [MAX_ITEMS];
   int           item_out_start [MAX_ITEMS];
   int           item_out_count [MAX_ITEMS];
@@ -484,6 +490,7 @@
     end
     item_layer[item] = layer;
     item_settings[item] = settings;
+    item_clamp_full[item] = layer_clamp_full[layer];
     item_started[item] = 1'b0;
     item_wait_previous[item] = 1'b1;
     item_wgt_act_min[item] = 0;
@@ -943,11 +950,15 @@
   endtask
 
   // One commit attempt: poll commit_open while loading the settings
-  task automatic ring_commit_try(input logic [72:0] settings, output bit accepted);
+  // Bits 77 to 74 of the word are random, and bit 73 carries tp_clamp_full.
+  task automatic ring_commit_try(input logic [72:0] settings, input bit clamp_full, output bit accepted);
     logic [77:0] word;
+    logic [4:0] status_bits;
     logic seen;
     ring_acquire();
-    ring_capture_exchange({5'(random_word()), settings}, word);
+    status_bits = 5'(random_word());
+    status_bits[0] = clamp_full;
+    ring_capture_exchange({status_bits, settings}, word);
     accepted = !word[73];
     if (accepted) begin
       ring_tick(1'b0, 1'b0, 1'b1, 1'b0, seen);
@@ -957,13 +968,13 @@
     ring_release();
   endtask
 
-  task automatic ring_commit(input logic [72:0] settings);
+  task automatic ring_commit(input logic [72:0] settings, input bit clamp_full = 1'b0);
     bit accepted;
     int polls;
     accepted = 1'b0;
     polls = 0;
     while (!accepted) begin
-      ring_commit_try(settings, accepted);
+      ring_commit_try(settings, clamp_full, accepted);
       polls++;
       if (polls > POLL_LIMIT) begin
         fail("commit_open never fell, the commit could not be made");
@@ -1054,10 +1065,18 @@
   endtask
 
   // Run the plan to its end
+  task automatic commit_item(input int item);
+    ring_commit(item_settings[item], item_clamp_full[item]);
+    if (item_clamp_full[item]) begin
+      note($sformatf("committed settings of %s with tp_clamp_full set", layer_name(item_layer[item])));
+    end else begin
+      note($sformatf("committed settings of %s", layer_name(item_layer[item])));
+    end
+  endtask
+
   task automatic commit_items();
     for (int i = 0; i < item_total; i++) begin
-      ring_commit(item_settings[i]);
-      note($sformatf("committed settings of %s", layer_name(item_layer[i])));
+      commit_item(i);
     end
   endtask
 
