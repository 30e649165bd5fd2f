--- a/cieza_ce_b0_tb.sv
+++ b/cieza_ce_b0_tb.sv
@@ -1,11 +1,11 @@
-// Cieza-CE B0 and C1 testbench
+// Cieza-CE B0, C1 and C2 testbench
 
 `timescale 1ns / 1ps
 
 module cieza_ce_b0_tb;
 
 // Include the patched header of this copy, not the one in tb/
-`include "build/cieza_ce_c1/tb/cieza_ce_bench.svh"
+`include "build/cieza_ce_c2/tb/cieza_ce_bench.svh"
 
   // Temporal clamp of B0
   localparam int RESULT_LOW = -127;
@@ -1212,17 +1212,20 @@
     plan_add(symmetric_kept, 0, 0, 1'b0);
     c1_run("tp_clamp_full 0 after both resets");
 
-    // A tp_clamp_full 1 commit open across a core reset is taken after it
+    // A tp_clamp_full 1 commit attempted in a core reset never runs, and
+    // the same commit made after the reset runs with A0's clamp
     core_reset_begin(start);
     plan_clear();
     flag_model = 1'b0;
     plan_add(full_kept, 0, 0, 1'b0);
-    commit_item(0);
-    expect_status(1, 0, 0, "tp_clamp_full 1 commit open while the core is in reset");
+    // Flip one bit so that the held settings show whether the update was accepted
+    commit_in_reset(item_settings[0] ^ 73'd1, item_clamp_full[0], "tp_clamp_full 1 commit attempted while the core is in reset");
+    expect_status(1, 0, 0, "core still in reset after the tp_clamp_full 1 attempt");
     core_reset_end(start, core_reset_length());
-    plan_run("tp_clamp_full 1 commit open across a core reset", 1'b0);
+    core_reset_recovery("tp_clamp_full 1 commit dropped in a core reset");
+    plan_run("tp_clamp_full 1 commit made again after the core reset", 1'b1);
     flag_model = 1'b1;
-    expect_flag(1'b1, "after the commit open across a core reset");
+    expect_flag(1'b1, "after the commit made again");
   endtask
 
   // A commit held behind a pending one
@@ -1254,6 +1257,696 @@
     expect_flag(1'b1, "after the clamp settings 1, 0 and 1");
   endtask
 
+  // C2 tests
+  // A core reset drops every commit that it meets, whether its request is
+  // in the synchronizer, copied, applied, waiting behind a full pending
+  // register or high from power-up. A ring reset drops none. After either,
+  // software polls commit_open until it reads 0, and after a core reset it
+  // then commits again.
+
+  // Layers for the register trials
+  // One built layer loads both memories, and three more keep them with
+  // temporal shifts 0, 1 and 2, so a layer that runs with the settings of
+  // another gives other outputs. Each takes one frame of 8 intermediate
+  // channels.
+  int  trial_load;
+  int  trial_layers [3];
+  real last_beat_gap;
+
+  task automatic build_trial_layers();
+    point_list values;
+    int sums [16];
+    for (int i = 0; i < POINTS; i++) begin
+      values[i] = random_between(-3, 3);
+    end
+    set_points(0, values, random_between(-3, 3));
+    for (int channel = 0; channel < 16; channel++) begin
+      sums[channel] = random_between(-100, 100);
+    end
+    set_channel_sums(8, sums);
+    build_layer("trial load", 8, 16, 1, 0, 1'b0, trial_load);
+    for (int shift = 0; shift < 3; shift++) begin
+      build_layer($sformatf("trial shift %0d", shift), 8, 16, 1, shift, 1'b1, trial_layers[shift]);
+    end
+  endtask
+
+  // Negedge at which the sink counts the last beat of a watched plan item
+  int      watch_item = -1;
+  realtime watch_last_at = -1.0;
+
+  always @(exp_pos) begin
+    if (watch_item >= 0 && watch_item < item_total && exp_pos == item_out_start[watch_item] + item_out_count[watch_item]) begin
+      watch_last_at = $realtime;
+    end
+  end
+
+  // Load the trial weights and time the last beats of a trial layer
+  // Every trial layer has the same shape and the traffic is smooth, so the
+  // clk edge that takes a layer's last beat follows from its second last.
+  task automatic start_trials();
+    realtime second_last;
+    build_trial_layers();
+    traffic_smooth();
+    plan_clear();
+    plan_add(trial_load, 0, 0, 1'b0);
+    plan_add(trial_layers[0], 0, 0, 1'b0);
+    watch_item = 1;
+    watch_last_at = -1.0;
+    fork
+      plan_run("trial weights and a trial layer", 1'b1);
+      begin
+        wait (exp_pos >= item_out_start[1] + item_out_count[1] - 1);
+        second_last = $realtime;
+      end
+    join
+    last_beat_gap = watch_last_at - second_last;
+    watch_item = -1;
+    note($sformatf("last beat of a trial layer counted %0.1f clk periods after the second last", last_beat_gap / clk_period));
+  endtask
+
+  // Let the frame of a waiting plan item in and aim at its last beat
+  // beat_edge is the clk edge that will take the last beat. It is known
+  // once the second last beat has been counted, more than 60 clk periods
+  // ahead.
+  task automatic frame_and_last_edge(input int item, output realtime beat_edge);
+    watch_item = item;
+    watch_last_at = -1.0;
+    act_allowed = item_act_start[item] + FRAME_BEATS;
+    wait (exp_pos >= item_out_start[item] + item_out_count[item] - 1);
+    beat_edge = $realtime + last_beat_gap + clk_period / 2.0;
+    if (beat_edge - $realtime < 60.0 * clk_period) begin
+      fail("last beat of a trial layer comes too soon after the second last to aim at");
+    end
+  endtask
+
+  task automatic check_last_edge(input realtime beat_edge, input string what);
+    if (watch_last_at < 0.0) begin
+      fail({what, ": last beat of the running layer never taken"});
+    end
+    if (watch_last_at < beat_edge - clk_period / 2.0 - 0.001 || watch_last_at > beat_edge - clk_period / 2.0 + 0.001) begin
+      fail($sformatf("%s: last beat counted at %0.3f ns, aimed at %0.3f ns", what, watch_last_at, beat_edge - clk_period / 2.0));
+    end
+    watch_item = -1;
+  endtask
+
+  // Commit the first two items of a plan, the first waiting for its frame
+  task automatic commit_two(input int first);
+    act_allowed = item_act_start[first];
+    commit_item(first);
+    wait_status(75, 1'b1, 20, "layer waiting for its frame");
+    commit_item(first + 1);
+    wait_status(74, 1'b1, 20, "next commit pending");
+  endtask
+
+  // Commit that must be taken by the first update
+  task automatic ring_commit_first(input logic [72:0] settings, input string what);
+    bit accepted;
+    ring_commit_try(settings, 1'b0, accepted);
+    if (!accepted) begin
+      fail({what, ": commit_open reads 1 again after it fell"});
+    end
+  endtask
+
+  // Commit met by a core reset
+  // rst_n falls two clk cycles before the update edge of settings A and
+  // stays low for its minimum length, so the request reaches the core in
+  // reset and is dropped. Software then commits A and B again, and each
+  // must run with its own channel count, weights and frames.
+  task automatic test_c2_reset_commit();
+    int short_case;
+    int two_case;
+    realtime due;
+    realtime start;
+    longint fall_cycle;
+    load_case("short", short_case);
+    load_case("two_layers", two_case);
+    traffic_smooth();
+    plan_clear();
+    note("settings A (8 intermediate channels) committed as a core reset begins");
+    ring_acquire();
+    ring_load(layer_settings[short_case], 1'b0, "settings A");
+    due = update_due();
+    fork
+      ring_update_due(layer_settings[short_case]);
+      begin
+        core_reset_from(due, -2.0 * clk_period, start);
+        fall_cycle = cycle;
+      end
+    join
+    ring_release();
+    if (update_cycle - fall_cycle != 2) begin
+      fail($sformatf("rst_n fell %0d clk edges before the update edge, not 2", update_cycle - fall_cycle));
+    end
+    core_reset_end(start, core_reset_length());
+    note($sformatf("rst_n low for %0.3f ns from two clk edges before the update edge", $realtime - start));
+    core_reset_recovery("settings A met by a core reset");
+
+    // Commit A and B again with their weights and frames
+    plan_add(short_case, 0, 0, 1'b0);
+    plan_add(two_case, 0, 0, 1'b0);
+    plan_run("settings A (8 channels) and B (16 channels) committed after the core reset", 1'b1);
+  endtask
+
+  // Request high from power-up
+  // The bench cannot set flops inside the block, so an update accepted in
+  // the first clk cycles of a core reset, with ring_clk stopped at its next
+  // falling edge, stands for a ring segment that powers up with its request
+  // high. The update must come before the acknowledge has crossed, which
+  // would refuse it.
+  // No layer may start, wgt_ready must stay high while a load is offered,
+  // and the layer committed after the load must run with it.
+  task automatic power_up_request(input string what, input logic [72:0] settings, input bit ring_late, input int layer);
+    realtime start;
+    realtime due;
+    ring_acquire();
+    ring_load(settings, 1'b0, what);
+    due = update_due();
+    fork
+      ring_update_due(settings);
+      core_reset_from(due, -2.0 * clk_period, start);
+    join
+    ring_clock_on = 1'b0;
+    ring_release();
+    while (!core_in_reset) begin
+      core_point();
+    end
+    plan_clear();
+    wait_cycles(20);
+    if (ring_late) begin
+      // Raise rst_n with the ring clock stopped and the ring reset low
+      ring_rst_n = 1'b0;
+      core_reset_end(start, core_reset_length());
+      wait_cycles(40);
+      note({what, ": core out of reset, ring_clk starts"});
+      ring_clock_on = 1'b1;
+      repeat (4) ring_point();
+      ring_rst_n = 1'b1;
+      while (ring_in_reset) begin
+        ring_point();
+      end
+    end else begin
+      // Start the ring clock and hold rst_n for its minimum length after that
+      ring_clock_on = 1'b1;
+      ring_point();
+      start = $realtime;
+      core_reset_end(start, core_reset_length());
+      note({what, ": core out of reset"});
+    end
+    progress_cycle = cycle;
+    core_reset_recovery({what, ": no layer"});
+
+    // Offer a load with no commit made
+    plan_add(layer, 0, 0, 1'b0);
+    act_allowed = 0;
+    while (wgt_pos < wgt_total) begin
+      core_point();
+      if (!wgt_ready) begin
+        fail($sformatf("%s: wgt_ready low after %0d of %0d weight beats, with no commit made", what, wgt_pos, wgt_total));
+      end
+    end
+    wait_cycles(40);
+    expect_status(0, 0, 0, {what, ": no layer after a load with no commit"});
+    note({what, ": wgt_ready stayed high through the load"});
+
+    // Commit the layer of that load
+    act_allowed = MAX_ACT_ORDER;
+    plan_run({what, ": layer committed after its load"}, 1'b1);
+  endtask
+
+  task automatic test_c2_power_up();
+    int short_case;
+    logic [72:0] settings;
+    load_case("short", short_case);
+    traffic_smooth();
+
+    // Held settings at random with both keep bits set
+    settings = {random_word(), random_word(), random_word()};
+    settings[72:71] = 2'b11;
+    power_up_request("power-up request, keep bits set, ring_clk running", settings, 1'b0, short_case);
+    settings = {random_word(), random_word(), random_word()};
+    settings[72:71] = 2'b11;
+    power_up_request("power-up request, keep bits set, ring_clk started after rst_n rose", settings, 1'b1, short_case);
+
+    // Keep bits clear, so a layer taken would take the load
+    settings = {random_word(), random_word(), random_word()};
+    settings[72:71] = 2'b00;
+    power_up_request("power-up request, keep bits clear, ring_clk running", settings, 1'b0, short_case);
+  endtask
+
+  // Core reset with the pending register full
+  // A layer waits for its frame, the next commit is pending and a third is
+  // open. Wherever a core reset meets them, it drops all three. Trial t
+  // commits layers t, t + 1 and t + 2 of a rotation and lets layer t run,
+  // so every layer that a reset drops runs once in a later trial.
+  task automatic plan_rotation(input int rotation);
+    plan_clear();
+    for (int i = 0; i < 3; i++) begin
+      plan_add(trial_layers[(rotation + i) % 3], 0, 0, 1'b0);
+    end
+  endtask
+
+  task automatic test_c2_full_core();
+    int rotation;
+    start_trials();
+    rotation = 0;
+
+    // Core reset around the update edge of the open commit
+    for (int offset = -4; offset <= 8; offset++) begin
+      realtime due;
+      realtime start;
+      longint reach_cycle;
+      string what;
+      plan_rotation(rotation);
+      commit_two(0);
+      ring_acquire();
+      ring_load(item_settings[2], 1'b0, "third commit");
+      due = update_due();
+      fork
+        ring_update_due(item_settings[2]);
+        begin
+          core_reset_from(due, offset * clk_period, start);
+          while (!core_in_reset) begin
+            core_point();
+          end
+          reach_cycle = cycle;
+        end
+      join
+      ring_release();
+      plan_clear();
+      core_reset_end(start, core_reset_length());
+      what = $sformatf("register full, core reset in the logic from clk edge %0d after the third update edge",
+                       reach_cycle - update_cycle);
+      core_reset_recovery(what);
+      note({what, ": all three commits dropped"});
+    end
+
+    // Core reset at each clk cycle from the end of the running layer
+    // The reset is in the logic from clk edge k after the edge that takes
+    // the layer's last beat. The sequencer applies the pending settings at
+    // edge 1, the core takes the open commit at edge 2, and the handshake
+    // has closed by edge 36.
+    for (int k = 0; k <= 36; k++) begin
+      realtime beat_edge;
+      realtime start;
+      string what;
+      plan_rotation(rotation);
+      commit_two(0);
+      commit_item(2);
+      expect_status(1, 1, 1, "third commit open behind the pending one");
+      frame_and_last_edge(0, beat_edge);
+      core_reset_from(beat_edge, (k - 2) * clk_period + clk_period / 4.0, start);
+      what = $sformatf("register full, core reset in the logic from clk edge %0d after the last beat", k);
+      while (!core_in_reset) begin
+        core_point();
+      end
+      plan_clear();
+      core_reset_end(start, core_reset_length());
+      check_last_edge(beat_edge, what);
+      core_reset_recovery(what);
+      note({what, ": running layer done, both other commits dropped"});
+      rotation++;
+    end
+
+    // Run the last rotation through
+    plan_rotation(rotation);
+    plan_run("three layers committed after the last trial", 1'b1);
+  endtask
+
+  // Ring resets across the handshake
+  // With the core idle the commit is applied at once. With the pending
+  // register full the open commit stays open through the ring reset, and
+  // the core takes it once the running layer ends. Either way it is taken
+  // exactly once, commit_open reads 1 until the handshake has ended, and
+  // the first update offered once it reads 0 is taken.
+  task automatic ring_reset_at(input realtime at);
+    if (at < $realtime) begin
+      fail("ring reset trial set up too late for its offset");
+    end
+    #(at - $realtime);
+    ring_rst_n = 1'b0;
+    repeat (4) ring_point();
+    ring_rst_n = 1'b1;
+  endtask
+
+  // The update in the first ring cycle after a ring reset is refused
+  task automatic update_after_ring_reset(input string what);
+    logic seen;
+    ring_acquire();
+    while (ring_in_reset) begin
+      ring_tick(1'b0, 1'b0, 1'b0, 1'b0, seen);
+    end
+    ring_tick(1'b0, 1'b0, 1'b1, 1'b0, seen);
+    check_refused_update({what, ": update in the first cycle after the ring reset"});
+    ring_release();
+  endtask
+
+  task automatic test_c2_ring_resets();
+    start_trials();
+
+    // Ring reset at each ring cycle of the handshake, the core idle
+    for (int offset = 0; offset <= 9; offset++) begin
+      string what;
+      what = $sformatf("core idle, ring reset %0d ring cycles after the update edge", offset);
+      plan_clear();
+      plan_add(trial_layers[offset % 3], 0, 0, 1'b0);
+      act_allowed = 0;
+      ring_acquire();
+      ring_load(item_settings[0], 1'b0, what);
+      ring_update_due(item_settings[0]);
+      ring_release();
+      ring_reset_at(update_at + offset * RING_PERIOD + RING_PERIOD / 4.0);
+      update_after_ring_reset(what);
+      wait_status(73, 1'b0, 20, what);
+      expect_status(0, 0, 1, {what, ": commit applied"});
+      note({what, ": commit taken once"});
+      act_allowed = MAX_ACT_ORDER;
+      wait_outputs(what);
+      check_idle(what);
+    end
+
+    // Ring reset with the pending register full
+    // Trial t starts with layer t waiting and t + 1 pending, and commits
+    // t + 2, the first update once commit_open reads 0. One ring reset
+    // follows that update edge, and another comes around the end of layer
+    // t, when the pending settings are applied and the open commit is taken.
+    plan_clear();
+    for (int i = 0; i < 14; i++) begin
+      plan_add(trial_layers[i % 3], 0, 0, 1'b0);
+    end
+    commit_two(0);
+    for (int j = -4; j <= 7; j++) begin
+      realtime beat_edge;
+      string what;
+      int item;
+      item = j + 4;
+
+      // Ring reset with the commit open behind the pending one
+      what = $sformatf("register full, ring reset %0d ring cycles after the open commit's update edge", j + 4);
+      ring_acquire();
+      ring_load(item_settings[item + 2], 1'b0, what);
+      ring_update_due(item_settings[item + 2]);
+      ring_release();
+      note($sformatf("committed settings of %s", layer_name(item_layer[item + 2])));
+      ring_reset_at(update_at + (j + 4) * RING_PERIOD + RING_PERIOD / 4.0);
+      update_after_ring_reset(what);
+      expect_status(1, 1, 1, {what, ": commit still open"});
+      note({what, ": commit kept open"});
+
+      // Ring reset around the end of the running layer
+      frame_and_last_edge(item, beat_edge);
+      what = $sformatf("register full, ring reset in the logic from ring edge %0d after the last beat", j + 2);
+      ring_reset_at(ring_edge_after(beat_edge, 1) + (j - 1) * RING_PERIOD + RING_PERIOD / 4.0);
+      update_after_ring_reset(what);
+      wait (watch_last_at >= 0.0);
+      check_last_edge(beat_edge, what);
+      wait_status(73, 1'b0, 20, what);
+      expect_status(0, 1, 1, {what, ": open commit taken once"});
+      note({what, ": pending settings applied, open commit taken once"});
+    end
+
+    // Run the last two layers through
+    act_allowed = MAX_ACT_ORDER;
+    wait_outputs("last two layers of the ring reset trials");
+    check_idle("last two layers of the ring reset trials");
+  endtask
+
+  // First update after each reset
+  // After a core reset an update in the first ring cycle after the core
+  // leaves reset is refused, because commit_open still reads 1, once with
+  // nothing open and once after a reset that dropped a full register and
+  // an open commit. After any reset the first update offered once
+  // commit_open reads 0 is taken, and its layer must run.
+  task automatic update_as_core_leaves(input logic [72:0] settings, input realtime start, input string what);
+    realtime leave_at;
+    realtime due;
+    logic [77:0] word;
+
+    // Raise rst_n where no ring edge comes within half a clk period after the core leaves reset
+    forever begin
+      realtime leave;
+      leave = $realtime - clk_period / 4.0 + 2.0 * clk_period;
+      if ($realtime >= start + core_reset_length() && ring_edge_after(leave, 1) > leave + clk_period / 2.0) begin
+        break;
+      end
+      core_point();
+    end
+    rst_n = 1'b1;
+    framing_expect = 0;
+    while (core_in_reset) begin
+      core_point();
+    end
+    leave_at = $realtime - clk_period / 4.0;
+    due = ring_edge_after(leave_at, 1);
+
+    // Update at the first ring edge after that
+    ring_update = 1'b1;
+    ->ring_update_set;
+    @(posedge ring_clk);
+    update_at = $realtime;
+    update_cycle = cycle;
+    if (update_at < due - 0.001 || update_at > due + 0.001) begin
+      fail({what, ": update missed the first ring edge after the core left reset"});
+    end
+    #(RING_PERIOD / 4.0);
+    ring_update = 1'b0;
+    note($sformatf("%s: update edge %0.3f ns after the core left reset", what, update_at - leave_at));
+
+    // Capture at the next edge, which must still read commit_open 1
+    held_known = 1'b0;
+    ring_capture_exchange('0, word);
+    held_known = 1'b1;
+    if (word[73] !== 1'b1) begin
+      fail({what, ": commit_open reads 0 at the second ring edge after the core left reset"});
+    end
+    if (word[72:0] !== held_model) begin
+      fail($sformatf("%s: update at the first ring edge after the core left reset was accepted, held settings %019h",
+                     what, word[72:0]));
+    end
+    note({what, ": update refused, commit_open still 1"});
+  endtask
+
+  task automatic run_first_update(input int layer, input string what);
+    plan_add(layer, 0, 0, 1'b0);
+    wait_status(73, 1'b0, 20, what);
+    expect_status(0, 0, 1, {what, ": layer applied"});
+    plan_run(what, 1'b0);
+  endtask
+
+  task automatic test_c2_first_update();
+    realtime start;
+    start_trials();
+
+    // Core reset alone with nothing open
+    plan_clear();
+    ring_acquire();
+    ring_load(layer_settings[trial_layers[1]], 1'b0, "update as the core leaves reset");
+    core_reset_begin(start);
+    plan_clear();
+    update_as_core_leaves(layer_settings[trial_layers[1]], start, "core reset alone");
+    ring_release();
+    wait_status(73, 1'b0, 20, "core reset alone");
+    ring_commit_first(layer_settings[trial_layers[1]], "first update after a core reset alone");
+    run_first_update(trial_layers[1], "first update after a core reset alone");
+
+    // Core reset that drops a full register and an open commit
+    // commit_open reads 1 through the reset, so the settings are shifted in
+    // without waiting for it. The last commit was layer 2's, so layer 0's
+    // settings show whether the update was taken.
+    plan_rotation(0);
+    commit_two(0);
+    commit_item(2);
+    expect_status(1, 1, 1, "third commit open behind the pending one");
+    core_reset_begin(start);
+    plan_clear();
+    wait_status(74, 1'b0, 4, "pending register in a core reset");
+    expect_status(1, 0, 0, "full register and open commit dropped in the core reset");
+    ring_acquire();
+    begin
+      logic [77:0] word;
+      ring_capture_exchange({4'(random_word()), 1'b0, layer_settings[trial_layers[0]]}, word);
+      if (word[73] !== 1'b1) begin
+        fail("commit_open reads 0 while the core is in reset");
+      end
+    end
+    update_as_core_leaves(layer_settings[trial_layers[0]], start, "core reset with the register full");
+    ring_release();
+    wait_status(73, 1'b0, 20, "core reset with the register full");
+    ring_commit_first(layer_settings[trial_layers[0]], "first update after a core reset that dropped three commits");
+    run_first_update(trial_layers[0], "first update after a core reset that dropped three commits");
+
+    // Ring reset alone with nothing open
+    ring_acquire();
+    ring_reset_pulse(4);
+    ring_release();
+    update_after_ring_reset("ring reset alone");
+    wait_status(73, 1'b0, 20, "settle after a ring reset alone");
+    plan_clear();
+    ring_commit_first(layer_settings[trial_layers[0]], "first update after a ring reset alone");
+    run_first_update(trial_layers[0], "first update after a ring reset alone");
+
+    // Both resets together with the register full and a commit open
+    plan_rotation(1);
+    commit_two(0);
+    commit_item(2);
+    expect_status(1, 1, 1, "third commit open behind the pending one");
+    ring_acquire();
+    rst_n = 1'b0;
+    ring_rst_n = 1'b0;
+    start = $realtime;
+    repeat (4) ring_point();
+    ring_rst_n = 1'b1;
+    plan_clear();
+    while ($realtime < start + core_reset_length()) begin
+      ring_point();
+    end
+    rst_n = 1'b1;
+    framing_expect = 0;
+    ring_release();
+    core_reset_recovery("both resets with the register full");
+    ring_commit_first(layer_settings[trial_layers[1]], "first update after both resets");
+    run_first_update(trial_layers[1], "first update after both resets");
+  endtask
+
+  // Refusal at the end of a core reset
+  // rst_n rises at steps of a quarter clk period, from five ring periods
+  // before an update edge to four clk periods after it, so the update comes
+  // from the reset itself to several ring edges after the core has left
+  // it. An update accepted in the reset must be dropped, and one refused
+  // must leave the held settings. Each trial prints the ring edge after the
+  // core left reset that carried the update. Updates must be refused up to
+  // some time and accepted after it, and every update accepted after
+  // the reset, whether the trial's own or the recovery commit, must be
+  // taken. The layer runs once for each edge count seen.
+  task automatic test_c2_boundary();
+    int refused_most;
+    int accepted_least;
+    real refused_latest;
+    real accepted_earliest;
+    int refused_trials;
+    int dropped_trials;
+    int last_run_edges;
+    int first_step;
+    start_trials();
+    refused_most = -99;
+    accepted_least = 99;
+    refused_latest = -1.0e9;
+    accepted_earliest = 1.0e9;
+    refused_trials = 0;
+    dropped_trials = 0;
+    last_run_edges = -99;
+    first_step = -int'($ceil(5.0 * RING_PERIOD / (clk_period / 4.0)));
+    for (int step = first_step; step <= 16; step++) begin
+      realtime start;
+      realtime due;
+      realtime leave_at;
+      int layer;
+      int edges;
+      bit in_reset;
+      bit accepted;
+      string what;
+      progress_cycle = cycle;
+      layer = (held_model === layer_settings[trial_layers[1]]) ? 2 : 1;
+      ring_acquire();
+      ring_load(layer_settings[trial_layers[layer]], 1'b0, "boundary trial");
+      core_reset_begin(start);
+      plan_clear();
+      due = ring_edge_after(start + core_reset_length() + 6.0 * RING_PERIOD, 1);
+      fork
+        begin
+          logic seen;
+          while (ring_edge_after($realtime, 1) < due - 0.001) begin
+            ring_tick(1'b0, 1'b0, 1'b0, 1'b0, seen);
+          end
+          ring_tick(1'b0, 1'b0, 1'b1, 1'b0, seen);
+          update_at = $realtime - RING_PERIOD / 4.0;
+          update_cycle = cycle;
+          ring_update = 1'b0;
+        end
+        begin
+          #(due + step * clk_period / 4.0 - $realtime);
+          rst_n = 1'b1;
+          framing_expect = 0;
+          while (core_in_reset) begin
+            core_point();
+          end
+          leave_at = $realtime - clk_period / 4.0;
+        end
+      join
+      if (update_at < due - 0.001 || update_at > due + 0.001) begin
+        fail($sformatf("update edge at %0.3f ns, expected at %0.3f ns", update_at, due));
+      end
+      in_reset = update_at < leave_at;
+      edges = in_reset ? 0 : int'((update_at - ring_edge_after(leave_at, 1)) / RING_PERIOD) + 1;
+      what = in_reset ? $sformatf("rst_n %0d quarter clk periods from the update edge, update in the reset", step)
+                      : $sformatf("rst_n %0d quarter clk periods from the update edge, update at ring edge %0d after the core left reset",
+                                  step, edges);
+      update_outcome(layer_settings[trial_layers[layer]], what, accepted);
+      ring_release();
+
+      // Judge the outcome
+      if (accepted && in_reset) begin
+        core_reset_recovery({what, ": accepted in the reset"});
+        dropped_trials++;
+        note({what, ": accepted and dropped"});
+      end else if (accepted) begin
+        wait_status(73, 1'b0, 20, what);
+        expect_status(0, 0, 1, {what, ": accepted"});
+        if (edges < accepted_least) begin
+          accepted_least = edges;
+        end
+        if (update_at - leave_at < accepted_earliest) begin
+          accepted_earliest = update_at - leave_at;
+        end
+        note({what, ": accepted and taken"});
+      end else begin
+        core_reset_recovery({what, ": refused"});
+        if (!in_reset) begin
+          refused_trials++;
+          if (edges > refused_most) begin
+            refused_most = edges;
+          end
+          if (update_at - leave_at > refused_latest) begin
+            refused_latest = update_at - leave_at;
+          end
+        end
+        note({what, ": refused, committed again once commit_open read 0"});
+        ring_commit_first(layer_settings[trial_layers[layer]], {what, ": recovery commit"});
+        wait_status(73, 1'b0, 20, what);
+        expect_status(0, 0, 1, {what, ": recovery commit"});
+      end
+
+      // Run the layer taken, once for each edge count
+      if (edges != last_run_edges && !(accepted && in_reset)) begin
+        plan_add(trial_layers[layer], 0, 0, 1'b0);
+        plan_run($sformatf("layer taken after an update at ring edge %0d", edges), 1'b0);
+        last_run_edges = edges;
+      end
+    end
+
+    // Check the measured refusal
+    // Edge 3 can go either way with the phase of ring_clk, so the single
+    // boundary is checked in time from the core leaving reset.
+    note($sformatf("boundary: ring_update refused up to ring edge %0d after the core leaves reset and accepted from edge %0d",
+                   refused_most, accepted_least));
+    note($sformatf("boundary: refused up to %0.3f ns and accepted from %0.3f ns after the core leaves reset; %0d updates accepted in the reset and dropped",
+                   refused_latest, accepted_earliest, dropped_trials));
+    if (refused_trials == 0) begin
+      fail("no update came after the core left reset while commit_open still read 1");
+    end
+    if (accepted_least == 99) begin
+      fail("no update was accepted after the core left reset");
+    end
+    if (refused_latest >= accepted_earliest) begin
+      fail("the refusal after a core reset has no single boundary in time");
+    end
+    if (accepted_least < 2) begin
+      fail("ring_update accepted at the first ring edge after the core left reset");
+    end
+    if (refused_most > 3) begin
+      fail($sformatf("ring_update refused up to ring edge %0d after the core leaves reset, more than three", refused_most));
+    end
+  endtask
+
   // Reset both domains and empty the case store before the next test of a run
   task automatic start_next();
     realtime start;
@@ -1296,6 +1989,12 @@
       "c1_switch": test_c1_switch();
       "c1_resets": test_c1_resets();
       "c1_ahead": test_c1_ahead();
+      "c2_reset_commit": test_c2_reset_commit();
+      "c2_power_up": test_c2_power_up();
+      "c2_full_core": test_c2_full_core();
+      "c2_ring_resets": test_c2_ring_resets();
+      "c2_first_update": test_c2_first_update();
+      "c2_boundary": test_c2_boundary();
       default: fail({"unknown test ", name});
     endcase
     note($sformatf("test %s finished", name));
--- a/cieza_ce_bench.svh
+++ b/cieza_ce_bench.svh
@@ -101,11 +101,18 @@
   end
 
   // Ring clock
+  // Clearing ring_clock_on holds ring_clk low from its next falling edge,
+  // and setting it again starts the clock at the next rising edge of the
+  // same grid, so edges never move and no pulse is cut short.
+  bit ring_clock_on = 1'b1;
+  bit ring_phase_high = 1'b0;
+
   initial begin
     #(RING_PHASE);
     forever begin
       #(RING_PERIOD / 2.0);
-      ring_clk = ~ring_clk;
+      ring_phase_high = ~ring_phase_high;
+      ring_clk = ring_phase_high & ring_clock_on;
     end
   end
 
@@ -1064,6 +1071,110 @@
     ring_rst_n = 1'b1;
   endtask
 
+  // Commits timed against a reset
+  // ring_load shifts the settings in behind a capture that must read
+  // commit_open 0, so that the next update is accepted. ring_update_due
+  // makes it at the second ring_clk edge after a ring point, which
+  // update_due gives beforehand, and records that edge.
+  realtime update_at;
+  longint  update_cycle;
+
+  task automatic ring_load(input logic [72:0] settings, input bit clamp_full, input string what);
+    logic [77:0] word;
+    logic [4:0] status_bits;
+    status_bits = 5'(random_word());
+    status_bits[0] = clamp_full;
+    ring_capture_exchange({status_bits, settings}, word);
+    if (word[73]) begin
+      fail($sformatf("%s: commit_open reads 1 before the update", what));
+    end
+  endtask
+
+  function automatic realtime update_due();
+    return ring_edge_after($realtime, 2);
+  endfunction
+
+  task automatic ring_update_due(input logic [72:0] settings);
+    realtime due;
+    logic seen;
+    due = update_due();
+    ring_tick(1'b0, 1'b0, 1'b0, 1'b0, seen);
+    ring_update = 1'b1;
+    ->ring_update_set;
+    @(posedge ring_clk);
+    update_at = $realtime;
+    update_cycle = cycle;
+    if (update_at < due - 0.001 || update_at > due + 0.001) begin
+      fail($sformatf("update edge at %0.3f ns, expected at %0.3f ns", update_at, due));
+    end
+    #(RING_PERIOD / 4.0);
+    ring_update = 1'b0;
+    held_model = settings;
+    held_known = 1'b1;
+  endtask
+
+  // Core reset that falls at a given time from an edge still to come
+  task automatic core_reset_from(input realtime due, input real offset, output realtime start);
+    if (due + offset < $realtime) begin
+      fail("core reset trial set up too late for its offset");
+    end
+    #(due + offset - $realtime);
+    rst_n = 1'b0;
+    start = $realtime;
+  endtask
+
+  // Read back whether an update was accepted
+  // The held settings show it, so settings must differ from the last
+  // commit. The ring must be acquired.
+  task automatic update_outcome(input logic [72:0] settings, input string what, output bit accepted);
+    logic [77:0] word;
+    if (settings === held_model) begin
+      fail({what, ": trial settings equal the last commit"});
+    end
+    held_known = 1'b0;
+    ring_capture_exchange('0, word);
+    held_known = 1'b1;
+    if (word[72:0] === settings) begin
+      accepted = 1'b1;
+      held_model = settings;
+    end else if (word[72:0] === held_model) begin
+      accepted = 1'b0;
+    end else begin
+      fail($sformatf("%s: held settings %019h are neither the update's nor the last commit's", what, word[72:0]));
+    end
+  endtask
+
+  // Commit attempted while the core is in reset
+  // The capture may still read commit_open 0, but the update edge comes a
+  // whole segment later. Either the update is refused, or it is accepted
+  // and the core drops it. Both are allowed, and nothing may run.
+  task automatic commit_in_reset(input logic [72:0] settings, input bit clamp_full, input string what);
+    logic [77:0] word;
+    logic [4:0] status_bits;
+    logic seen;
+    bit accepted;
+    ring_acquire();
+    status_bits = 5'(random_word());
+    status_bits[0] = clamp_full;
+    ring_capture_exchange({status_bits, settings}, word);
+    ring_tick(1'b0, 1'b0, 1'b1, 1'b0, seen);
+    if (!core_in_reset) begin
+      fail({what, ": core left reset before the update edge"});
+    end
+    update_outcome(settings, what, accepted);
+    ring_release();
+    note($sformatf("%s: capture read commit_open %0d, update %s", what, word[73],
+                   accepted ? "accepted" : "refused"));
+  endtask
+
+  // Documented recovery after a core reset
+  // commit_open must fall, and no layer may run, wait or be pending until
+  // software commits again.
+  task automatic core_reset_recovery(input string what);
+    wait_status(73, 1'b0, 20, what);
+    expect_status(0, 0, 0, {what, ", commit_open low"});
+  endtask
+
   // Run the plan to its end
   task automatic commit_item(input int item);
     ring_commit(item_settings[item], item_clamp_full[item]);
@@ -1590,11 +1701,13 @@
   endtask
 
   // Resets during the settings handshake
+  // A core reset drops every commit that it meets, and software commits
+  // again once commit_open reads 0. A ring reset drops no accepted commit,
+  // so after it software only polls commit_open.
   task automatic test_handshake();
     int short_case;
     logic [72:0] keep_settings;
     logic [77:0] word;
-    bit previous_taken;
     load_case("short", short_case);
     keep_settings = with_keep(layer_settings[short_case]);
 
@@ -1605,76 +1718,65 @@
     held_known = 1'b1;
 
     // Core reset at each core cycle of the handshake
-    // A request still open when the reset ends is taken again; one that
-    // closed before is lost and committed again.
-    previous_taken = 1'b1;
-    for (int offset = 0; offset <= 36; offset++) begin
-      bit taken;
-      core_reset_pulse(core_reset_length());
-      wait_status(73, 1'b0, 20, "before the core reset trial");
+    // rst_n falls whole clk periods from the update edge, from before it to
+    // after the handshake has closed, so the reset meets the request in the
+    // synchronizer, the copy, the applied settings and the closing
+    // acknowledge. The core is idle, so a commit that it takes is applied at
+    // once. Every trial must drop the commit, and the layer committed after
+    // it runs once.
+    for (int offset = -6; offset <= 40; offset++) begin
+      realtime due;
+      realtime start;
+      longint reach_cycle;
+      string what;
+      ring_acquire();
+      ring_load(keep_settings, 1'b0, "core reset trial");
+      due = update_due();
       fork
-        ring_commit(keep_settings);
+        ring_update_due(keep_settings);
         begin
-          realtime start;
-          @(ring_update_set);
-          @(posedge ring_clk);
-          @(posedge clk);
-          repeat (offset) @(posedge clk);
-          #(clk_period / 4.0);
-          rst_n = 1'b0;
-          start = $realtime;
-          @(posedge clk);
-          @(posedge clk);
-          #(clk_period / 4.0);
-          plan_clear();
-          core_reset_end(start, core_reset_length());
+          core_reset_from(due, offset * clk_period, start);
+          while (!core_in_reset) begin
+            core_point();
+          end
+          reach_cycle = cycle;
         end
       join
-      wait_status(73, 1'b0, 20, "commit after a core reset in the handshake");
-      wait_cycles(20);
-      ring_status(word);
-      if (word[74]) begin
-        fail("pending_full high on an idle core after the handshake");
-      end
-      taken = word[75];
-      if (taken) begin
-        note($sformatf("core reset %0d cycles into the handshake: commit taken after the reset", offset));
-      end else begin
-        note($sformatf("core reset %0d cycles into the handshake: commit lost, committed again", offset));
-      end
-
-      // Run the layer where the outcome changes and on every fourth offset
-      if (taken != previous_taken || offset % 4 == 0) begin
-        plan_add(short_case, 1, 0, 1'b0);
-        plan_run($sformatf("layer after core reset offset %0d", offset), !taken);
-      end
-      previous_taken = taken;
-    end
-    if (previous_taken) begin
-      fail("a core reset long after the handshake still left the commit to be taken");
+      ring_release();
+      plan_clear();
+      core_reset_end(start, core_reset_length());
+      what = $sformatf("core reset %0d clk periods from the update edge, in the logic from clk edge %0d after it",
+                       offset, reach_cycle - update_cycle);
+      core_reset_recovery(what);
+      note({what, ": commit dropped, committed again"});
+      plan_add(short_case, 1, 0, 1'b0);
+      plan_run($sformatf("layer after core reset offset %0d", offset), 1'b1);
     end
 
-    // Core reset while a commit is open
-    // The core cannot acknowledge in reset, so the commit must be taken once it ends.
+    // Commit attempted while the core is in reset
+    // commit_open reads 1 once the acknowledge has crossed, so the update is
+    // refused, or it is accepted early in the reset and dropped. Either way
+    // nothing is taken, and the commit made after the reset runs once.
     begin
       realtime start;
+      logic [72:0] attempt_settings;
+      attempt_settings = with_keep({random_word(), random_word(), random_word()});
       core_reset_begin(start);
       plan_clear();
-      ring_commit(keep_settings);
-      for (int i = 0; i < 3; i++) begin
-        expect_status(1, 0, 0, "commit open while the core is in reset");
-      end
+      commit_in_reset(attempt_settings, 1'b0, "commit attempted while the core is in reset");
+      expect_status(1, 0, 0, "core still in reset after the attempt");
       core_reset_end(start, core_reset_length());
-      wait_status(73, 1'b0, 20, "commit after the core reset ends");
+      core_reset_recovery("after a commit attempted in a core reset");
       wait_cycles(20);
-      expect_status(0, 0, 1, "commit taken after the core reset");
+      expect_status(0, 0, 0, "nothing taken after the core reset");
       plan_add(short_case, 1, 0, 1'b0);
-      plan_run("commit open across a core reset", 1'b0);
+      plan_run("commit made again after the core reset", 1'b1);
     end
 
     // Ring reset at each ring cycle of the handshake
-    // A layer waits for frames, so the pending register shows whether the
-    // interrupted commit was taken or dropped.
+    // A layer waits for frames, so the commit goes to the pending register.
+    // The ring reset keeps the request, so the core takes the commit exactly
+    // once, and commit_open reads 1 until the handshake has ended.
     plan_clear();
     ring_commit(keep_settings);
     wait_status(75, 1'b1, 20, "layer waiting for frames");
@@ -1705,14 +1807,8 @@
       end
       ring_release();
       wait_status(73, 1'b0, 20, "commit after a ring reset in the handshake");
-      ring_status(word);
-      if (word[74]) begin
-        note($sformatf("ring reset %0d ring cycles into the handshake: commit taken", offset));
-      end else begin
-        note($sformatf("ring reset %0d ring cycles into the handshake: commit dropped, committed again", offset));
-        ring_commit(keep_settings);
-        wait_status(74, 1'b1, 20, "commit again after a ring reset");
-      end
+      expect_status(0, 1, 1, $sformatf("ring reset %0d ring cycles into the handshake", offset));
+      note($sformatf("ring reset %0d ring cycles into the handshake: commit taken once", offset));
       plan_clear();
       plan_add(short_case, 1, 0, 1'b0);
       wait_outputs($sformatf("layer before ring reset offset %0d", offset));
