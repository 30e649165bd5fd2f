// Cieza-CE testbench body

  // Store sizes
  localparam int MAX_LAYERS = 32;
  localparam int MAX_ACT = 65536;
  localparam int MAX_OUT = 49152;
  localparam int MAX_SP = 4096;
  localparam int MAX_TP = 4096;
  localparam int MAX_ITEMS = 64;
  localparam int MAX_ACT_ORDER = 65536;
  localparam int MAX_EXP_ORDER = 49152;
  localparam int MAX_WGT_ORDER = 16384;
  localparam int MAX_HOLDS = 16;
  localparam int MAX_MARKS = 4096;

  // Frame shapes
  localparam int FRAME_BEATS = 180;
  localparam int FRAME_PIXELS = 128;
  localparam int GROUP_CYCLES = 36 * FRAME_PIXELS;

  // Ring
  localparam int RING_BITS = 78;
  localparam real RING_PERIOD = 5.0;
  localparam real RING_PHASE = 1.37;

  // Watchdog
  localparam longint QUIET_LIMIT = 100000;
  localparam longint CYCLE_LIMIT = 4000000;
  localparam int POLL_LIMIT = 1000;

  real clk_period = 0.938;
  string test_name = "workload";
  string case_folder = "tests/cases";
  bit    symmetric_clamp = 1'b0;
  int seed = 1;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         act_valid = 1'b0;
  logic         act_ready;
  logic [127:0] act_data = '0;
  logic         act_last = 1'b0;
  logic         wgt_valid = 1'b0;
  logic         wgt_ready;
  logic [255:0] wgt_data = '0;
  logic         wgt_last = 1'b0;
  logic         wgt_dest = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [127:0] out_data;
  logic         out_last;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_update = 1'b0;
  logic         ring_capture = 1'b0;
  logic         ring_in = 1'b0;
  logic         ring_out;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  cieza_ce dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .act_valid    (act_valid),
    .act_ready    (act_ready),
    .act_data     (act_data),
    .act_last     (act_last),
    .wgt_valid    (wgt_valid),
    .wgt_ready    (wgt_ready),
    .wgt_data     (wgt_data),
    .wgt_last     (wgt_last),
    .wgt_dest     (wgt_dest),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_last     (out_last),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Core clock
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.938;
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // Ring clock
  initial begin
    #(RING_PHASE);
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Cycle counters
  longint cycle = 0;
  longint ring_cycle = 0;
  longint progress_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // Reset synchronizer models
  // The bench keeps its own copy of each two-flop synchronizer, so that it knows
  // the cycles in which the logic behind a port is in reset.
  logic [1:0] core_sync = 2'b00;
  logic [1:0] ring_sync = 2'b00;
  logic       core_in_reset;
  logic       ring_in_reset;

  always @(posedge clk) begin
    core_sync <= {core_sync[0], rst_n};
  end

  always @(posedge ring_clk) begin
    ring_sync <= {ring_sync[0], ring_rst_n};
  end

  assign core_in_reset = !core_sync[1];
  assign ring_in_reset = !ring_sync[1];

  bit checks_armed = 1'b0;

  // Reporting
  task automatic fail(input string message);
    $display("[%0t] cycle %0d: ERROR %s", $realtime, cycle, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic note(input string message);
    $display("[%0t] cycle %0d: %s", $realtime, cycle, message);
  endtask

  // Random numbers
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic int random_between(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [127:0] random_beat();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // Case store
  string        layer_case [MAX_LAYERS];
  int           layer_number [MAX_LAYERS];
  logic [72:0]  layer_settings [MAX_LAYERS];
  int           layer_frames [MAX_LAYERS];
  int           layer_sp_words [MAX_LAYERS];
  int           layer_tp_words [MAX_LAYERS];
  int           layer_act_base [MAX_LAYERS];
  int           layer_out_base [MAX_LAYERS];
  int           layer_sp_base [MAX_LAYERS];
  int           layer_tp_base [MAX_LAYERS];
  int           layer_total = 0;
  int           act_fill = 0;
  int           out_fill = 0;
  int           sp_fill = 0;
  int           tp_fill = 0;

  logic [127:0] act_store [MAX_ACT];
  logic [127:0] out_store [MAX_OUT];
  logic [255:0] sp_store [MAX_SP];
  logic [127:0] tp_store [MAX_TP];
  logic [79:0]  settings_file [MAX_LAYERS];
  logic [31:0]  counts_file [4 * MAX_LAYERS];

  // Settings fields
  function automatic int mid_channels(input logic [72:0] settings);
    return 8 * int'(settings[2:0]);
  endfunction

  function automatic int out_channels(input logic [72:0] settings);
    return 4 * (int'(settings[4:3]) + 1);
  endfunction

  function automatic int tile_frames(input logic [72:0] settings);
    return (settings[12:5] == 8'd0) ? 256 : int'(settings[12:5]);
  endfunction

  function automatic int layer_tiles(input logic [72:0] settings);
    return (settings[28:13] == 16'd0) ? 65536 : int'(settings[28:13]);
  endfunction

  function automatic logic [72:0] with_keep(input logic [72:0] settings);
    return settings | (73'b11 << 71);
  endfunction

  function automatic string layer_name(input int layer);
    return $sformatf("%s layer %0d", layer_case[layer], layer_number[layer]);
  endfunction

  // Read one case from the case folder
  task automatic load_case(input string name, output int first);
    string path;
    int layers;
    int act_need;
    int out_need;
    int sp_need;
    int tp_need;
    path = {case_folder, "/", name, "/"};
    for (int i = 0; i < 4 * MAX_LAYERS; i++) begin
      counts_file[i] = '1;
    end
    for (int i = 0; i < MAX_LAYERS; i++) begin
      settings_file[i] = '1;
    end
    $readmemh({path, "counts.hex"}, counts_file);
    $readmemh({path, "settings.hex"}, settings_file);

    // Count layers
    layers = 0;
    while (layers < MAX_LAYERS && counts_file[4 * layers] != '1) begin
      layers++;
    end
    if (layers == 0) begin
      fail({"case ", name, " has no layers in counts.hex"});
    end
    if (layer_total + layers > MAX_LAYERS) begin
      fail("too many layers for the bench's store");
    end

    // Fill the layer table
    first = layer_total;
    act_need = 0;
    out_need = 0;
    sp_need = 0;
    tp_need = 0;
    for (int i = 0; i < layers; i++) begin
      int layer;
      logic [72:0] settings;
      layer = layer_total + i;
      settings = settings_file[i][72:0];
      if (settings_file[i] == '1) begin
        fail($sformatf("case %s: settings.hex has no line for layer %0d", name, i));
      end
      layer_case[layer] = name;
      layer_number[layer] = i;
      layer_settings[layer] = settings;
      layer_frames[layer] = int'(counts_file[4 * i]);
      layer_sp_words[layer] = int'(counts_file[4 * i + 1]);
      layer_tp_words[layer] = int'(counts_file[4 * i + 2]);
      layer_act_base[layer] = act_fill + act_need;
      layer_out_base[layer] = out_fill + out_need;
      layer_sp_base[layer] = sp_fill + sp_need;
      layer_tp_base[layer] = tp_fill + tp_need;
      if (int'(counts_file[4 * i + 3]) != FRAME_PIXELS * layer_frames[layer]) begin
        fail($sformatf("%s: counts.hex gives %0d output beats for %0d frames", layer_name(layer),
                       counts_file[4 * i + 3], layer_frames[layer]));
      end
      if (tile_frames(settings) * layer_tiles(settings) != layer_frames[layer]) begin
        fail($sformatf("%s: settings give %0d x %0d frames, counts.hex %0d", layer_name(layer),
                       tile_frames(settings), layer_tiles(settings), layer_frames[layer]));
      end
      act_need += FRAME_BEATS * layer_frames[layer];
      out_need += FRAME_PIXELS * layer_frames[layer];
      sp_need += layer_sp_words[layer];
      tp_need += layer_tp_words[layer];
    end
    if (act_fill + act_need > MAX_ACT || out_fill + out_need > MAX_OUT
        || sp_fill + sp_need > MAX_SP || tp_fill + tp_need > MAX_TP) begin
      fail({"case ", name, " does not fit the bench's store"});
    end

    // Read the data behind the sentinels
    act_store[act_fill + act_need - 1] = {4{32'hdead_beef}};
    out_store[out_fill + out_need - 1] = {4{32'hdead_beef}};
    $readmemh({path, "act.hex"}, act_store, act_fill, act_fill + act_need - 1);
    $readmemh({path, "out.hex"}, out_store, out_fill, out_fill + out_need - 1);
    if (act_store[act_fill + act_need - 1] == {4{32'hdead_beef}}
        || out_store[out_fill + out_need - 1] == {4{32'hdead_beef}}) begin
      fail({"case ", name, ": act.hex or out.hex is shorter than counts.hex says"});
    end

    // Move results of -128 to the B0 clamp
    // An A0 output of 0x80 comes from a value at or below -128, which B0
    // clamps to -127, and every other output is the same in both.
    if (symmetric_clamp) begin
      for (int i = out_fill; i < out_fill + out_need; i++) begin
        for (int channel = 0; channel < 16; channel++) begin
          if (out_store[i][8 * channel +: 8] == 8'h80) begin
            out_store[i][8 * channel +: 8] = 8'h81;
          end
        end
      end
    end
    if (sp_need > 0) begin
      sp_store[sp_fill + sp_need - 1] = {8{32'hdead_beef}};
      $readmemh({path, "sp_wgt.hex"}, sp_store, sp_fill, sp_fill + sp_need - 1);
      if (sp_store[sp_fill + sp_need - 1] == {8{32'hdead_beef}}) begin
        fail({"case ", name, ": sp_wgt.hex is shorter than counts.hex says"});
      end
    end
    if (tp_need > 0) begin
      tp_store[tp_fill + tp_need - 1] = {4{32'hdead_beef}};
      $readmemh({path, "tp_wgt.hex"}, tp_store, tp_fill, tp_fill + tp_need - 1);
      if (tp_store[tp_fill + tp_need - 1] == {4{32'hdead_beef}}) begin
        fail({"case ", name, ": tp_wgt.hex is shorter than counts.hex says"});
      end
    end
    act_fill += act_need;
    out_fill += out_need;
    sp_fill += sp_need;
    tp_fill += tp_need;
    layer_total += layers;
    note($sformatf("loaded case %s: %0d layers", name, layers));
    for (int i = first; i < layer_total; i++) begin
      note($sformatf("  %s: %0d/%0d channels, %0d frames, %0d spatial and %0d temporal weight words",
                     layer_name(i), mid_channels(layer_settings[i]), out_channels(layer_settings[i]),
                     layer_frames[i], layer_sp_words[i], layer_tp_words[i]));
    end
  endtask

  // Plan of layers
  int           item_total = 0;
  int           item_layer [MAX_ITEMS];
  logic [72:0]  item_settings [MAX_ITEMS];
  int           item_act_start [MAX_ITEMS];
  int           item_out_start [MAX_ITEMS];
  int           item_out_count [MAX_ITEMS];
  int           item_wgt_end [MAX_ITEMS];
  bit           item_started [MAX_ITEMS];
  bit           item_wait_previous [MAX_ITEMS];
  int           item_wgt_act_min [MAX_ITEMS];
  int           item_wgt_delay [MAX_ITEMS];
  longint       item_wgt_open [MAX_ITEMS];

  // Activation source
  int           act_order [MAX_ACT_ORDER];
  int           act_total = 0;
  int           act_pos = 0;
  int           act_allowed = MAX_ACT_ORDER;
  int           act_gap_percent = 0;
  int           act_burst_per_mille = 0;
  int           act_burst_max = 1;
  int           act_burst_left = 0;
  int           act_flip [2] = '{-1, -1};
  bit           act_taken = 1'b0;
  bit           act_restart = 1'b0;

  // Weight source
  int           wgt_source [MAX_WGT_ORDER];
  int           wgt_index [MAX_WGT_ORDER];
  bit           wgt_first [MAX_WGT_ORDER];
  bit           wgt_end [MAX_WGT_ORDER];
  bit           wgt_target [MAX_WGT_ORDER];
  int           wgt_item [MAX_WGT_ORDER];
  int           wgt_total = 0;
  int           wgt_pos = 0;
  bit           wgt_hold = 1'b0;
  int           wgt_gap_percent = 0;
  int           wgt_burst_per_mille = 0;
  int           wgt_burst_max = 1;
  int           wgt_burst_left = 0;
  int           wgt_pause_at = -1;
  int           wgt_pause_length = 0;
  bit           wgt_taken = 1'b0;
  bit           wgt_restart = 1'b0;

  // Output sink
  int           exp_order [MAX_EXP_ORDER];
  int           exp_total = 0;
  int           exp_pos = 0;
  int           exp_item = 0;
  int           out_gap_percent = 0;
  int           out_burst_per_mille = 0;
  int           out_burst_max = 1;
  int           out_burst_left = 0;
  int           hold_point [MAX_HOLDS];
  int           hold_length [MAX_HOLDS];
  int           hold_total = 0;
  int           hold_next = 0;
  int           hold_left = 0;
  int           hold_blocked_cycles = 0;
  bit           out_waiting = 1'b0;
  logic [127:0] out_waiting_data;
  logic         out_waiting_last;
  bit           out_restart = 1'b0;
  int           frame_checked = -1;
  longint       last_marks [MAX_MARKS];
  int           last_mark_total = 0;
  bit           layer_known_running = 1'b0;
  bit           chaos_stop = 1'b0;

  // Empty the plan
  // Only called while the core is in reset or idle, so no transfer of the old plan is in flight.
  task automatic plan_clear();
    item_total = 0;
    act_total = 0;
    act_pos = 0;
    act_allowed = MAX_ACT_ORDER;
    act_flip[0] = -1;
    act_flip[1] = -1;
    act_restart = 1'b1;
    wgt_total = 0;
    wgt_pos = 0;
    wgt_hold = 1'b0;
    wgt_pause_at = -1;
    wgt_restart = 1'b1;
    exp_total = 0;
    exp_pos = 0;
    exp_item = 0;
    hold_total = 0;
    hold_next = 0;
    hold_left = 0;
    frame_checked = -1;
    last_mark_total = 0;
    out_restart = 1'b1;
  endtask

  // Append weight beats of one load
  task automatic plan_load(input int item, input int source, input int base, input int words, input int junk);
    int start;
    start = wgt_total;
    if (wgt_total + words + junk > MAX_WGT_ORDER) begin
      fail("weight plan too long for the bench");
    end
    for (int i = 0; i < junk + words; i++) begin
      wgt_source[wgt_total] = (i < junk) ? 2 : source;
      wgt_index[wgt_total] = base + i - junk;
      wgt_first[wgt_total] = (i == 0);
      wgt_end[wgt_total] = (i == junk + words - 1);
      wgt_target[wgt_total] = (source == 1);
      wgt_item[wgt_total] = item;
      wgt_total++;
    end
  endtask

  // Append one layer to the plan
  // keep_mode 0 follows the case, 1 keeps both memories. junk puts that many
  // throw-away beats ahead of each load, which a 256-word wrap overwrites.
  task automatic plan_add(input int layer, input int keep_mode, input int junk, input bit temporal_first);
    int item;
    logic [72:0] settings;
    bit load_sp;
    bit load_tp;
    item = item_total;
    if (item >= MAX_ITEMS) begin
      fail("too many plan items");
    end
    settings = layer_settings[layer];
    if (keep_mode == 1) begin
      settings = with_keep(settings);
    end
    load_sp = !settings[71] && layer_sp_words[layer] > 0;
    load_tp = !settings[72] && layer_tp_words[layer] > 0;
    if ((!settings[71] && !load_sp) || (!settings[72] && !load_tp)) begin
      fail({layer_name(layer), " needs a weight load that the case does not give"});
    end
    item_layer[item] = layer;
    item_settings[item] = settings;
    item_started[item] = 1'b0;
    item_wait_previous[item] = 1'b1;
    item_wgt_act_min[item] = 0;
    item_wgt_delay[item] = 0;
    item_wgt_open[item] = -1;

    // Activations
    item_act_start[item] = act_total;
    if (act_total + FRAME_BEATS * layer_frames[layer] > MAX_ACT_ORDER) begin
      fail("activation plan too long for the bench");
    end
    for (int i = 0; i < FRAME_BEATS * layer_frames[layer]; i++) begin
      act_order[act_total] = layer_act_base[layer] + i;
      act_total++;
    end

    // Expected output
    item_out_start[item] = exp_total;
    item_out_count[item] = FRAME_PIXELS * layer_frames[layer];
    if (exp_total + item_out_count[item] > MAX_EXP_ORDER) begin
      fail("output plan too long for the bench");
    end
    for (int i = 0; i < item_out_count[item]; i++) begin
      exp_order[exp_total] = layer_out_base[layer] + i;
      exp_total++;
    end

    // Weights
    if (temporal_first && load_tp) begin
      plan_load(item, 1, layer_tp_base[layer], layer_tp_words[layer], junk);
    end
    if (load_sp) begin
      plan_load(item, 0, layer_sp_base[layer], layer_sp_words[layer], junk);
    end
    if (!temporal_first && load_tp) begin
      plan_load(item, 1, layer_tp_base[layer], layer_tp_words[layer], junk);
    end
    item_wgt_end[item] = wgt_total;
    item_total++;
  endtask

  // Add an out_ready hold at an output beat of the plan
  task automatic plan_hold(input int position, input int length);
    if (hold_total >= MAX_HOLDS) begin
      fail("too many output holds");
    end
    hold_point[hold_total] = position;
    hold_length[hold_total] = length;
    hold_total++;
  endtask

  // Stream traffic shapes
  task automatic traffic_smooth();
    act_gap_percent = 0;
    act_burst_per_mille = 0;
    wgt_gap_percent = 0;
    wgt_burst_per_mille = 0;
    out_gap_percent = 0;
    out_burst_per_mille = 0;
  endtask

  task automatic traffic_random(input int level);
    act_gap_percent = random_between(5, 15 * level);
    act_burst_per_mille = 3 * level;
    act_burst_max = 300;
    wgt_gap_percent = random_between(5, 15 * level);
    wgt_burst_per_mille = 3 * level;
    wgt_burst_max = 300;
    out_gap_percent = random_between(5, 20 * level);
    out_burst_per_mille = 2 * level;
    out_burst_max = 400;
  endtask

  // Gap decision of a source
  function automatic bit take_gap(input int percent);
    return (percent > 0) && (random_below(100) < percent);
  endfunction

  // Activation driver
  // Every driver changes its inputs at the falling edge and sees the
  // registered outputs of the block there, so a transfer happens at the next
  // rising edge exactly when valid and ready are both high at this point.
  always @(negedge clk) begin
    if (act_restart) begin
      act_restart = 1'b0;
      act_taken = 1'b0;
      act_valid = 1'b0;
    end
    if (act_taken) begin
      act_pos++;
      progress_cycle = cycle;
    end
    if (!act_valid || act_taken) begin
      bit offer;
      offer = act_pos < act_total && act_pos < act_allowed;
      if (offer && act_burst_left > 0) begin
        act_burst_left--;
        offer = 1'b0;
      end else if (offer && act_burst_per_mille > 0 && random_below(1000) < act_burst_per_mille) begin
        act_burst_left = random_between(1, act_burst_max);
        offer = 1'b0;
      end else if (offer && take_gap(act_gap_percent)) begin
        offer = 1'b0;
      end
      if (offer) begin
        act_valid = 1'b1;
        act_data = act_store[act_order[act_pos]];
        act_last = (act_pos % FRAME_BEATS == FRAME_BEATS - 1);
        if (act_pos == act_flip[0] || act_pos == act_flip[1]) begin
          act_last = !act_last;
        end
      end else begin
        act_valid = 1'b0;
        act_data = random_beat();
        act_last = random_word() % 2 == 1;
      end
    end
    act_taken = act_valid && act_ready;
  end

  // Weight gate of a plan item
  function automatic bit wgt_gate(input int position);
    int item;
    item = wgt_item[position];
    if (wgt_hold) begin
      return 1'b0;
    end
    if (item > 0 && item_wait_previous[item] && !item_started[item - 1]) begin
      return 1'b0;
    end
    if (act_pos < item_wgt_act_min[item]) begin
      return 1'b0;
    end
    if (item_wgt_open[item] < 0) begin
      item_wgt_open[item] = cycle;
    end
    return cycle - item_wgt_open[item] >= longint'(item_wgt_delay[item]);
  endfunction

  // Weight driver
  always @(negedge clk) begin
    if (wgt_restart) begin
      wgt_restart = 1'b0;
      wgt_taken = 1'b0;
      wgt_valid = 1'b0;
    end
    if (wgt_taken) begin
      wgt_pos++;
      progress_cycle = cycle;
    end
    if (!wgt_valid || wgt_taken) begin
      bit offer;
      offer = wgt_pos < wgt_total && wgt_gate(wgt_pos);
      if (offer && wgt_pos == wgt_pause_at) begin
        wgt_burst_left = wgt_pause_length;
        wgt_pause_at = -1;
      end
      if (offer && wgt_burst_left > 0) begin
        wgt_burst_left--;
        offer = 1'b0;
      end else if (offer && wgt_burst_per_mille > 0 && random_below(1000) < wgt_burst_per_mille) begin
        wgt_burst_left = random_between(1, wgt_burst_max);
        offer = 1'b0;
      end else if (offer && take_gap(wgt_gap_percent)) begin
        offer = 1'b0;
      end
      if (offer) begin
        wgt_valid = 1'b1;
        case (wgt_source[wgt_pos])
          0: wgt_data = sp_store[wgt_index[wgt_pos]];
          1: wgt_data = {random_beat(), tp_store[wgt_index[wgt_pos]]};
          default: wgt_data = {random_beat(), random_beat()};
        endcase
        wgt_last = wgt_end[wgt_pos];
        wgt_dest = wgt_first[wgt_pos] ? wgt_target[wgt_pos] : (random_word() % 2 == 1);
      end else begin
        wgt_valid = 1'b0;
        wgt_data = {random_beat(), random_beat()};
        wgt_last = random_word() % 2 == 1;
        wgt_dest = random_word() % 2 == 1;
      end
    end
    wgt_taken = wgt_valid && wgt_ready;
  end

  // Output sink and checker
  always @(negedge clk) begin
    bit running_before;
    running_before = layer_known_running;
    if (out_restart) begin
      out_restart = 1'b0;
      out_waiting = 1'b0;
      out_burst_left = 0;
      layer_known_running = 1'b0;
      running_before = 1'b0;
    end

    // Choose out_ready
    if (hold_left > 0) begin
      hold_left--;
      out_ready = 1'b0;
      if (act_valid && !act_ready) begin
        hold_blocked_cycles++;
      end
      if (hold_left == 0 && hold_length[hold_next - 1] >= 2000 && act_pos < act_total && hold_blocked_cycles == 0) begin
        fail($sformatf("activation stream never stalled during a %0d-cycle output hold", hold_length[hold_next - 1]));
      end
    end else if (hold_next < hold_total && exp_pos >= hold_point[hold_next]) begin
      note($sformatf("holding out_ready low for %0d cycles at output beat %0d", hold_length[hold_next], exp_pos));
      hold_left = hold_length[hold_next] - 1;
      hold_next++;
      hold_blocked_cycles = 0;
      out_ready = 1'b0;
    end else if (out_burst_left > 0) begin
      out_burst_left--;
      out_ready = 1'b0;
    end else if (out_burst_per_mille > 0 && random_below(1000) < out_burst_per_mille) begin
      out_burst_left = random_between(1, out_burst_max);
      out_ready = 1'b0;
    end else begin
      out_ready = !take_gap(out_gap_percent);
    end

    if (checks_armed && !core_in_reset) begin
      // Held beat unchanged
      if (out_waiting && !out_valid) begin
        fail("out_valid fell before its beat was taken (valid/ready rule)");
      end
      if (out_waiting && (out_data != out_waiting_data || out_last != out_waiting_last)) begin
        fail("out_data or out_last changed before the beat was taken (valid/ready rule)");
      end

      if (out_valid) begin
        int item;
        int beat;
        int frame;
        if (exp_pos >= exp_total) begin
          fail($sformatf("unexpected output beat %032h after all %0d expected beats", out_data, exp_total));
        end
        while (exp_item + 1 < item_total && exp_pos >= item_out_start[exp_item + 1]) begin
          exp_item++;
        end
        item = exp_item;
        beat = exp_pos - item_out_start[item];
        frame = beat / FRAME_PIXELS;

        // Layer start rules
        if (!item_started[item]) begin
          item_started[item] = 1'b1;
          note($sformatf("%s gives its first output beat", layer_name(item_layer[item])));
          if (wgt_pos < item_wgt_end[item]) begin
            fail($sformatf("%s gave output before its weight load ended (%0d of %0d weight beats taken)",
                           layer_name(item_layer[item]), wgt_pos, item_wgt_end[item]));
          end
        end

        // Frame start rule
        if (beat % FRAME_PIXELS == 0 && frame_checked != exp_pos) begin
          frame_checked = exp_pos;
          if (act_pos < item_act_start[item] + FRAME_BEATS * (frame + 1)) begin
            fail($sformatf("%s frame %0d gave output before its 180 beats arrived (%0d taken)",
                           layer_name(item_layer[item]), frame, act_pos - item_act_start[item] - FRAME_BEATS * frame));
          end
        end

        if (out_ready) begin
          logic [127:0] expected;
          expected = out_store[exp_order[exp_pos]];
          if (out_data != expected) begin
            int channel;
            channel = 0;
            while (channel < 15 && out_data[8 * channel +: 8] == expected[8 * channel +: 8]) begin
              channel++;
            end
            fail($sformatf("output mismatch in %s frame %0d beat %0d (pixel row %0d column %0d), first at channel %0d: expected %032h, seen %032h",
                           layer_name(item_layer[item]), frame, beat % FRAME_PIXELS, (beat % FRAME_PIXELS) / 16,
                           beat % 16, channel, expected, out_data));
          end
          if (out_last != (beat % FRAME_PIXELS == FRAME_PIXELS - 1)) begin
            fail($sformatf("out_last is %0d on beat %0d of %s frame %0d", out_last, beat % FRAME_PIXELS,
                           layer_name(item_layer[item]), frame));
          end
          if (out_last && last_mark_total < MAX_MARKS) begin
            last_marks[last_mark_total] = cycle;
            last_mark_total++;
          end
          exp_pos++;
          progress_cycle = cycle;
          if (exp_pos % (8 * FRAME_PIXELS) == 0) begin
            note($sformatf("%0d of %0d output beats checked", exp_pos, exp_total));
          end
        end
      end
      out_waiting = out_valid && !out_ready;
      out_waiting_data = out_data;
      out_waiting_last = out_last;

      // Layer known to run
      // From its first output beat until three beats before its end, a layer
      // is certainly running, so wgt_ready must stay low.
      if (exp_pos < exp_total) begin
        int item;
        item = exp_item;
        while (item + 1 < item_total && exp_pos >= item_out_start[item + 1]) begin
          item++;
        end
        layer_known_running = item_started[item] && (exp_pos - item_out_start[item] <= item_out_count[item] - 3);
      end else begin
        layer_known_running = 1'b0;
      end
      if (running_before && wgt_ready) begin
        fail("wgt_ready is high while a layer runs");
      end
    end else begin
      out_waiting = 1'b0;
      layer_known_running = 1'b0;
    end
  end

  // Ports gated in reset
  always @(negedge clk) begin
    if (checks_armed && core_in_reset && (act_ready || wgt_ready || out_valid)) begin
      fail($sformatf("core in reset but act_ready %0d wgt_ready %0d out_valid %0d (ports must fall in the first cycle of reset)",
                     act_ready, wgt_ready, out_valid));
    end
  end

  always @(negedge ring_clk) begin
    if (checks_armed && ring_in_reset && ring_out) begin
      fail("ring in reset but ring_out is high");
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (checks_armed && cycle - progress_cycle > QUIET_LIMIT) begin
      fail($sformatf("watchdog: no transfer on any port for %0d cycles", QUIET_LIMIT));
    end
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
    end
  end

  // Ring segment model
  // The model follows every edge, so each bit read at ring_out is compared
  // wherever the bench knows it.
  logic [77:0] segment_model = '0;
  logic [77:0] segment_known = '0;
  logic [72:0] held_model = '0;
  bit          held_known = 1'b0;
  int          framing_expect = -1;
  int          saturation_expect = 0;

  always @(posedge ring_clk) begin
    if (ring_in_reset) begin
      segment_model <= '0;
      segment_known <= '1;
    end else if (ring_capture) begin
      segment_model <= {saturation_expect == 1, 4'b0000, held_model};
      segment_known <= {saturation_expect >= 0, 4'b0000, {73{held_known}}};
    end else if (ring_shift) begin
      segment_model <= {ring_in, segment_model[77:1]};
      segment_known <= {1'b1, segment_known[77:1]};
    end
  end

  // Ring access
  bit   ring_busy = 1'b0;
  event ring_update_set;

  task automatic ring_point();
    @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
  endtask

  task automatic ring_acquire();
    while (ring_busy) begin
      ring_point();
    end
    ring_busy = 1'b1;
    ring_point();
  endtask

  task automatic ring_release();
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
    ring_in = 1'b0;
    ring_busy = 1'b0;
  endtask

  // One ring cycle: read bit 0, set the controls for the next edge
  task automatic ring_tick(input logic shift, input logic data, input logic update, input logic capture,
                           output logic seen);
    seen = ring_out;
    if (!ring_in_reset && segment_known[0] && seen !== segment_model[0]) begin
      fail($sformatf("ring_out is %0d, the ring segment's bit 0 should be %0d", seen, segment_model[0]));
    end
    ring_shift = shift;
    ring_in = data;
    ring_update = update;
    ring_capture = capture;
    if (update) begin
      ->ring_update_set;
    end
    ring_point();
  endtask

  // Shift a word in while the old one comes out
  task automatic ring_exchange(input logic [77:0] word_in, output logic [77:0] word_out);
    for (int i = 0; i < RING_BITS; i++) begin
      logic seen;
      ring_tick(1'b1, word_in[i], 1'b0, 1'b0, seen);
      word_out[i] = seen;
    end
    ring_shift = 1'b0;
  endtask

  // Check a captured word
  task automatic check_status(input logic [77:0] word);
    if (saturation_expect >= 0 && word[77] !== saturation_expect[0]) begin
      fail($sformatf("status bit 77 (saturation) reads %0d, expected %0d", word[77], saturation_expect));
    end
    if (held_known && word[72:0] !== held_model) begin
      fail($sformatf("captured held settings %019h, expected the last commit %019h", word[72:0], held_model));
    end
    if (framing_expect >= 0 && word[76] !== framing_expect[0]) begin
      fail($sformatf("framing_error reads %0d, expected %0d", word[76], framing_expect));
    end
  endtask

  // Capture and read the ring segment, loading word_in
  // The capture edge also raises ring_shift, which must be ignored there.
  task automatic ring_capture_exchange(input logic [77:0] word_in, output logic [77:0] word_out);
    logic seen;
    ring_tick(1'b1, random_word() % 2 == 1, 1'b0, 1'b1, seen);
    ring_exchange(word_in, word_out);
    check_status(word_out);
  endtask

  task automatic ring_status(output logic [77:0] word);
    ring_acquire();
    ring_capture_exchange('0, word);
    ring_release();
  endtask

  // Read the held settings after an update that must have been refused
  task automatic check_refused_update(input string what);
    logic [77:0] word;
    held_known = 1'b0;
    ring_capture_exchange('0, word);
    held_known = 1'b1;
    if (word[72:0] !== held_model) begin
      fail($sformatf("%s: ring_update was accepted, held settings changed from %019h to %019h",
                     what, held_model, word[72:0]));
    end
  endtask

  // One commit attempt: poll commit_open while loading the settings
  task automatic ring_commit_try(input logic [72:0] settings, output bit accepted);
    logic [77:0] word;
    logic seen;
    ring_acquire();
    ring_capture_exchange({5'(random_word()), settings}, word);
    accepted = !word[73];
    if (accepted) begin
      ring_tick(1'b0, 1'b0, 1'b1, 1'b0, seen);
      held_model = settings;
      held_known = 1'b1;
    end
    ring_release();
  endtask

  task automatic ring_commit(input logic [72:0] settings);
    bit accepted;
    int polls;
    accepted = 1'b0;
    polls = 0;
    while (!accepted) begin
      ring_commit_try(settings, accepted);
      polls++;
      if (polls > POLL_LIMIT) begin
        fail("commit_open never fell, the commit could not be made");
      end
    end
  endtask

  // Poll one status bit until it reads a value
  task automatic wait_status(input int index, input logic value, input int polls, input string what);
    logic [77:0] word;
    for (int i = 0; i < polls; i++) begin
      ring_status(word);
      if (word[index] === value) begin
        return;
      end
    end
    fail($sformatf("%s: status bit %0d did not read %0d after %0d polls", what, index, value, polls));
  endtask

  // Expect status bits (-1 for any)
  task automatic expect_status(input int open, input int pending, input int running, input string what);
    logic [77:0] word;
    ring_status(word);
    if (open >= 0 && word[73] !== open[0]) begin
      fail($sformatf("%s: commit_open reads %0d, expected %0d", what, word[73], open));
    end
    if (pending >= 0 && word[74] !== pending[0]) begin
      fail($sformatf("%s: pending_full reads %0d, expected %0d", what, word[74], pending));
    end
    if (running >= 0 && word[75] !== running[0]) begin
      fail($sformatf("%s: layer_running reads %0d, expected %0d", what, word[75], running));
    end
  endtask

  // Core side timing points
  // The scenario acts a quarter cycle after the rising edge, away from both
  // the block's edges and the drivers at the falling edge.
  task automatic core_point();
    @(posedge clk);
    #(clk_period / 4.0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) core_point();
  endtask

  // Minimum reset lengths
  function automatic real core_reset_length();
    return 4.0 * RING_PERIOD + 4.0 * clk_period;
  endfunction

  // Core reset of minimum length, with a new plan set up while in reset
  // The caller's plan_setup flag tells it to fill the plan once the ports are gated.
  bit reset_setup_now = 1'b0;

  task automatic core_reset_begin(output realtime start);
    core_point();
    rst_n = 1'b0;
    start = $realtime;
    @(posedge clk);
    @(posedge clk);
    #(clk_period / 4.0);
    if (!core_in_reset) begin
      fail("bench reset model out of step");
    end
  endtask

  task automatic core_reset_end(input realtime start, input real length);
    while ($realtime < start + length) begin
      core_point();
    end
    rst_n = 1'b1;
    framing_expect = 0;
  endtask

  task automatic core_reset_pulse(input real length);
    realtime start;
    core_reset_begin(start);
    plan_clear();
    core_reset_end(start, length);
  endtask

  // Ring reset of a given number of ring periods, from a ring point
  task automatic ring_reset_pulse(input int periods);
    ring_rst_n = 1'b0;
    repeat (periods) ring_point();
    ring_rst_n = 1'b1;
  endtask

  // Run the plan to its end
  task automatic commit_items();
    for (int i = 0; i < item_total; i++) begin
      ring_commit(item_settings[i]);
      note($sformatf("committed settings of %s", layer_name(item_layer[i])));
    end
  endtask

  task automatic wait_outputs(input string what);
    longint start;
    start = cycle;
    while (exp_pos < exp_total) begin
      core_point();
    end
    note($sformatf("%s: all %0d output beats matched", what, exp_total));
  endtask

  task automatic check_idle(input string what);
    wait_cycles(200);
    expect_status(0, 0, 0, {what, ", idle"});
    if (act_pos != act_total) begin
      fail($sformatf("%s: %0d activation beats never taken", what, act_total - act_pos));
    end
    if (wgt_pos != wgt_total) begin
      fail($sformatf("%s: %0d weight beats never taken", what, wgt_total - wgt_pos));
    end
  endtask

  task automatic plan_run(input string what, input bit commits);
    note($sformatf("%s: %0d layers, %0d activation beats, %0d weight beats, %0d output beats",
                   what, item_total, act_total, wgt_total, exp_total));
    fork
      begin
        if (commits) begin
          commit_items();
        end
      end
      wait_outputs(what);
    join
    check_idle(what);
  endtask

  // Plan of all layers of one case
  task automatic plan_case(input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      plan_add(i, 0, 0, 1'b0);
    end
  endtask

  // Bring both domains out of reset
  task automatic start_clean();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(40);
    checks_armed = 1'b1;
    ring_rst_n = 1'b1;
    core_point();
    rst_n = 1'b1;
    framing_expect = 0;
    repeat (8) ring_point();
    wait_cycles(4);
  endtask

  // Tests

  // Sustained 16/24/16 workload and pass time
  task automatic test_workload();
    int first;
    longint longest;
    int groups;
    load_case("workload", first);
    plan_clear();
    plan_case(first, layer_total - first);
    traffic_smooth();
    plan_run("workload", 1'b1);
    if (last_mark_total < 2) begin
      fail("workload has fewer than two frames, no pass time");
    end
    longest = 0;
    for (int i = 1; i < last_mark_total; i++) begin
      longint interval;
      interval = last_marks[i] - last_marks[i - 1];
      note($sformatf("frame %0d: %0d cycles since the previous frame's out_last", i, interval));
      if (interval > longest) begin
        longest = interval;
      end
    end

    // Derive the column count
    // A frame at 24 intermediate channels costs 36 x 128 cycles for each group
    // of columns plus a drain far shorter than one group, so the group count
    // and with it the column count follow from the frame time.
    groups = int'(longest / GROUP_CYCLES);
    if (groups == 3) begin
      $display("FIGURE spatial_columns 8");
    end else if (groups == 4) begin
      $display("FIGURE spatial_columns 6");
    end else begin
      fail($sformatf("frame time %0d cycles matches neither 8 nor 6 spatial columns", longest));
    end
    $display("FIGURE pass_cycles %0d", longest);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Random back-pressure and starvation on every stream
  task automatic test_stress();
    int two;
    int saturate;
    load_case("two_layers", two);
    load_case("saturate", saturate);
    plan_clear();
    traffic_random(3);
    plan_case(two, saturate - two);
    plan_case(saturate, layer_total - saturate);
    note($sformatf("gaps: act %0d%%, wgt %0d%%, out %0d%%", act_gap_percent, wgt_gap_percent, out_gap_percent));
    plan_run("random traffic", 1'b1);
  endtask

  // Intermediate and output channel counts
  task automatic test_channels();
    int small_case;
    int large_case;
    load_case("channels_small", small_case);
    load_case("channels_large", large_case);
    plan_clear();
    traffic_random(1);
    plan_case(small_case, large_case - small_case);
    plan_case(large_case, layer_total - large_case);
    plan_run("channel counts", 1'b1);
  endtask

  // Saturating requantizers under long output holds
  task automatic test_backpressure();
    int saturate;
    int short_case;
    load_case("short", short_case);
    load_case("saturate", saturate);
    plan_clear();
    traffic_smooth();
    plan_case(short_case, saturate - short_case);
    plan_case(saturate, layer_total - saturate);

    // Hold at the frame start, its second beat, the middle, the last two beats and the next frame
    plan_hold(0, 300);
    plan_hold(1, 450);
    plan_hold(FRAME_PIXELS / 2, 700);
    plan_hold(FRAME_PIXELS - 2, 320);
    plan_hold(FRAME_PIXELS - 1, 500);
    plan_hold(FRAME_PIXELS + 37, 2500);

    // Drop act_last from the first frame's last beat
    act_flip[0] = FRAME_BEATS - 1;
    framing_expect = -1;
    plan_run("output holds", 1'b1);
    if (hold_next != hold_total) begin
      fail("not every output hold was reached");
    end
    framing_expect = 1;
    expect_status(0, 0, 0, "framing error from a beat 179 without act_last");
  endtask

  // Weight loads between and during layers
  task automatic test_weights();
    int two;
    int short_case;
    load_case("two_layers", two);
    load_case("short", short_case);

    // Reload between layers, the next load offered during the pass
    plan_clear();
    traffic_smooth();
    plan_case(two, short_case - two);
    plan_run("weights offered during a pass", 1'b1);

    // Weights after the layer's activations, with a pause inside the load
    plan_clear();
    plan_add(short_case, 0, 0, 1'b1);
    item_wgt_act_min[0] = FRAME_BEATS * ((layer_frames[short_case] < 2) ? layer_frames[short_case] : 2);
    item_wgt_delay[0] = 3000;
    wgt_pause_at = 40;
    wgt_pause_length = 1500;
    fork
      plan_run("weights after activations", 1'b1);
      begin
        wait (act_pos >= item_wgt_act_min[0]);
        wait_cycles(100);
        expect_status(-1, 0, 0, "waiting for weights");
      end
    join

    // A load longer than the memory wraps to word 0
    plan_clear();
    plan_add(short_case, 0, 256, 1'b0);
    plan_run("weight loads of more than 256 words", 1'b1);

    // After a core reset loads count from zero
    // A complete load before the reset must not let the next layer start.
    plan_clear();
    plan_add(short_case, 0, 0, 1'b0);
    act_allowed = 0;
    wait (wgt_pos == wgt_total);
    wait_cycles(10);
    core_reset_pulse(core_reset_length());
    plan_add(short_case, 0, 0, 1'b0);
    item_wgt_act_min[0] = FRAME_BEATS;
    item_wgt_delay[0] = 2000;
    plan_run("weights reloaded after a core reset", 1'b1);

    // Keep both memories
    plan_clear();
    plan_add(short_case, 1, 0, 1'b0);
    plan_run("weights kept", 1'b1);
  endtask

  // Register ring
  task automatic test_ring();
    logic [77:0] word;
    logic [77:0] pattern;
    logic [77:0] previous;
    int short_case;
    int small_case;
    int first_accept;
    int last_refuse;
    int first_closed;
    load_case("short", short_case);
    load_case("channels_small", small_case);

    // Write and read back over ring_shift
    // The segment comes out of reset as zeros, then shows each word shifted in.
    ring_acquire();
    pattern = {random_word(), random_word(), random_word()};
    ring_exchange(pattern, word);
    if (word !== '0) begin
      fail($sformatf("ring segment after reset reads %020h, expected zeros", word));
    end
    for (int i = 0; i < 4; i++) begin
      previous = pattern;
      pattern = {random_word(), random_word(), random_word()};
      ring_exchange(pattern, word);
      if (word !== previous) begin
        fail($sformatf("ring read back %020h, written %020h", word, previous));
      end
    end
    ring_release();
    note("ring write and read back over ring_shift passed");

    // Commit and capture
    expect_status(0, 0, 0, "after reset");
    ring_commit(layer_settings[short_case]);
    held_known = 1'b1;
    wait_status(73, 1'b0, 20, "first commit");
    expect_status(0, -1, 0, "first commit taken");
    note("commit and capture passed");

    // Second update at every ring offset of the handshake
    // The segment shifts on from the first update, so an accepted second
    // update is told apart by the word it copies.
    first_accept = 99;
    last_refuse = 0;
    for (int offset = 1; offset <= 14; offset++) begin
      logic [77:0] start_word;
      logic [77:0] segment;
      logic [72:0] second;
      logic seen;
      core_reset_pulse(core_reset_length());
      wait_status(73, 1'b0, 20, "before the offset trial");
      held_known = 1'b0;
      start_word = {random_word(), random_word(), random_word()};
      ring_acquire();
      ring_exchange(start_word, word);
      segment = start_word;
      for (int k = 0; k <= offset; k++) begin
        logic bit_in;
        bit_in = random_word() % 2 == 1;
        if (k == offset) begin
          second = segment[72:0];
        end
        ring_tick(1'b1, bit_in, (k == 0) || (k == offset), 1'b0, seen);
        segment = {bit_in, segment[77:1]};
      end
      ring_release();
      if (second == start_word[72:0]) begin
        fail("offset trial drew two equal words");
      end
      wait_status(73, 1'b0, 20, "offset trial");
      ring_status(word);
      if (word[72:0] === start_word[72:0]) begin
        last_refuse = offset;
        note($sformatf("second ring_update %0d ring cycles after the first: refused", offset));
      end else if (word[72:0] === second) begin
        if (offset < first_accept) begin
          first_accept = offset;
        end
        note($sformatf("second ring_update %0d ring cycles after the first: accepted", offset));
      end else begin
        fail($sformatf("held settings %019h after two updates are neither the first %019h nor the second %019h",
                       word[72:0], start_word[72:0], second));
      end
      held_model = word[72:0];
      held_known = 1'b1;
    end
    if (first_accept < 4) begin
      fail($sformatf("a second ring_update %0d ring cycles after the first was accepted, before the acknowledge could rise and fall",
                     first_accept));
    end
    if (last_refuse > 12) begin
      fail("the handshake kept commit_open high for more than 12 ring cycles on an idle core");
    end

    // commit_open over the handshake
    first_closed = 99;
    for (int offset = 1; offset <= 14; offset++) begin
      logic seen;
      core_reset_pulse(core_reset_length());
      wait_status(73, 1'b0, 20, "before the capture trial");
      ring_acquire();
      ring_exchange({5'b00000, layer_settings[short_case]}, word);
      ring_tick(1'b0, 1'b0, 1'b1, 1'b0, seen);
      held_model = layer_settings[short_case];
      for (int k = 1; k < offset; k++) begin
        ring_tick(1'b0, 1'b0, 1'b0, 1'b0, seen);
      end
      ring_capture_exchange('0, word);
      ring_release();
      if (!word[73] && offset < first_closed) begin
        first_closed = offset;
      end
      if (word[73] && offset > first_closed + 1) begin
        fail($sformatf("commit_open high again %0d ring cycles after the update", offset));
      end
      if (!word[73] && offset < 4) begin
        fail($sformatf("commit_open low %0d ring cycles after the update, before the acknowledge could return", offset));
      end
    end
    if (first_closed > 12) begin
      fail("commit_open stayed high for more than 12 ring cycles on an idle core");
    end
    note($sformatf("commit_open fell %0d ring cycles after the update", first_closed));

    // Commits during a layer
    // A commit made while the layer runs waits in the pending register, and a
    // third one stays open on the ring side until that register is free.
    core_reset_pulse(core_reset_length());
    plan_add(short_case, 0, 0, 1'b0);
    plan_add(small_case, 0, 0, 1'b0);
    plan_add(short_case, 0, 0, 1'b0);
    act_allowed = 0;
    ring_commit(item_settings[0]);
    wait_status(75, 1'b1, 40, "layer start after its weights");
    ring_commit(item_settings[1]);
    wait_status(74, 1'b1, 20, "second commit in the pending register");
    expect_status(0, 1, 1, "second commit pending");
    ring_commit(item_settings[2]);
    for (int i = 0; i < 4; i++) begin
      expect_status(1, 1, 1, "third commit waiting for the pending register");
    end

    // Refused update while the third commit is open
    ring_acquire();
    begin
      logic seen;
      ring_exchange({random_word(), random_word(), random_word()}, word);
      ring_tick(1'b0, 1'b0, 1'b1, 1'b0, seen);
      check_refused_update("update while a commit is open");
    end
    ring_release();
    expect_status(1, 1, 1, "update refused while a commit is open");
    note("commits during a layer are held; refused update left the held settings");
    act_allowed = MAX_ACT_ORDER;
    plan_run("three commits in order", 1'b0);
  endtask

  // Resets alone, together and from a random start
  task automatic test_resets();
    int short_case;
    int small_case;
    realtime start;
    logic [77:0] word;
    logic [77:0] pattern;
    load_case("short", short_case);
    load_case("channels_small", small_case);

    // Core reset alone in mid-traffic
    // All three streams are busy, a framing error is pending, and a ring
    // exchange runs across the reset.
    plan_clear();
    traffic_random(1);
    plan_add(short_case, 0, 0, 1'b0);
    plan_add(small_case, 0, 0, 1'b0);
    act_flip[0] = 50;
    framing_expect = -1;
    fork
      commit_items();
      begin
        wait (exp_pos >= 40 && wgt_valid);
      end
    join
    framing_expect = 1;
    expect_status(0, -1, 1, "framing error before the core reset");
    note("core reset in mid-traffic");
    fork
      begin
        core_reset_begin(start);
        plan_clear();
        traffic_smooth();
        plan_add(short_case, 0, 0, 1'b0);
        plan_add(short_case, 1, 0, 1'b0);
        core_reset_end(start, core_reset_length());
      end
      begin
        ring_acquire();
        pattern = {random_word(), random_word(), random_word()};
        ring_exchange(pattern, word);
        ring_exchange('0, word);
        ring_release();
        if (word !== pattern) begin
          fail("ring segment disturbed by a core reset");
        end
      end
    join
    expect_status(0, 0, 0, "after the core reset");
    plan_run("after a core reset", 1'b1);

    // Ring reset alone in mid-traffic
    // The core keeps its running and pending settings while the ring resets
    // across a shift, and the segment model checks every bit around it.
    plan_clear();
    plan_add(short_case, 1, 0, 1'b0);
    plan_add(small_case, 0, 0, 1'b0);
    commit_items();
    wait_status(74, 1'b1, 20, "second layer pending");
    fork
      wait_outputs("ring reset in mid-traffic");
      begin
        wait (exp_pos >= 60);
        ring_acquire();
        begin
          logic seen;
          pattern = {random_word(), random_word(), random_word()};
          for (int i = 0; i < 40; i++) begin
            ring_tick(1'b1, pattern[i], 1'b0, 1'b0, seen);
          end
          note("ring reset in mid-traffic");
          ring_rst_n = 1'b0;
          for (int i = 40; i < 44; i++) begin
            ring_tick(1'b1, pattern[i], 1'b0, 1'b0, seen);
          end
          ring_rst_n = 1'b1;
          while (ring_in_reset) begin
            ring_tick(1'b1, 1'b1, 1'b0, 1'b0, seen);
          end

          // Shift and update in the first cycle after the reset ends
          ring_tick(1'b1, 1'b1, 1'b1, 1'b0, seen);
          for (int i = 0; i < 40; i++) begin
            ring_tick(1'b1, pattern[i], 1'b0, 1'b0, seen);
          end
          ring_exchange('0, word);
          check_refused_update("update in the first cycle after a ring reset");
        end
        ring_release();
        wait_status(73, 1'b0, 20, "after the ring reset");
      end
    join
    check_idle("ring reset in mid-traffic");

    // Both resets together from random start states
    // Random shifts and captures run on the ring and random traffic on the
    // streams until both resets fall at once, each held for its minimum length.
    for (int round = 0; round < 3; round++) begin
      int layer;
      layer = (random_word() % 2 == 1) ? short_case : small_case;
      plan_clear();
      traffic_random(2);
      plan_add(layer, 0, 0, 1'b0);
      framing_expect = -1;
      act_flip[0] = random_below(2 * FRAME_BEATS);
      commit_items();
      chaos_stop = 1'b0;
      fork
        begin
          ring_acquire();
          while (!chaos_stop) begin
            logic seen;
            ring_tick(random_word() % 2 == 1, random_word() % 2 == 1, 1'b0, random_below(16) == 0, seen);
          end
          ring_release();
        end
        begin
          wait_cycles(random_between(300, 9000));
          note($sformatf("both resets together, round %0d, %0d output beats in", round, exp_pos));
          rst_n = 1'b0;
          ring_rst_n = 1'b0;
          start = $realtime;
          fork
            begin
              #(4.0 * RING_PERIOD);
              ring_rst_n = 1'b1;
            end
            begin
              @(posedge clk);
              @(posedge clk);
              #(clk_period / 4.0);
              plan_clear();
              traffic_smooth();
              plan_add(short_case, 0, 0, 1'b0);
              core_reset_end(start, core_reset_length());
            end
          join
          chaos_stop = 1'b1;
        end
      join
      wait_status(73, 1'b0, 20, "after both resets");
      plan_run("after both resets", 1'b1);
    end
  endtask

  // Resets during the settings handshake
  task automatic test_handshake();
    int short_case;
    logic [72:0] keep_settings;
    logic [77:0] word;
    bit previous_taken;
    load_case("short", short_case);
    keep_settings = with_keep(layer_settings[short_case]);

    // Load the weights once
    plan_clear();
    plan_add(short_case, 0, 0, 1'b0);
    plan_run("weights for the handshake trials", 1'b1);
    held_known = 1'b1;

    // Core reset at each core cycle of the handshake
    // A request still open when the reset ends is taken again; one that
    // closed before is lost and committed again.
    previous_taken = 1'b1;
    for (int offset = 0; offset <= 36; offset++) begin
      bit taken;
      core_reset_pulse(core_reset_length());
      wait_status(73, 1'b0, 20, "before the core reset trial");
      fork
        ring_commit(keep_settings);
        begin
          realtime start;
          @(ring_update_set);
          @(posedge ring_clk);
          @(posedge clk);
          repeat (offset) @(posedge clk);
          #(clk_period / 4.0);
          rst_n = 1'b0;
          start = $realtime;
          @(posedge clk);
          @(posedge clk);
          #(clk_period / 4.0);
          plan_clear();
          core_reset_end(start, core_reset_length());
        end
      join
      wait_status(73, 1'b0, 20, "commit after a core reset in the handshake");
      wait_cycles(20);
      ring_status(word);
      if (word[74]) begin
        fail("pending_full high on an idle core after the handshake");
      end
      taken = word[75];
      if (taken) begin
        note($sformatf("core reset %0d cycles into the handshake: commit taken after the reset", offset));
      end else begin
        note($sformatf("core reset %0d cycles into the handshake: commit lost, committed again", offset));
      end

      // Run the layer where the outcome changes and on every fourth offset
      if (taken != previous_taken || offset % 4 == 0) begin
        plan_add(short_case, 1, 0, 1'b0);
        plan_run($sformatf("layer after core reset offset %0d", offset), !taken);
      end
      previous_taken = taken;
    end
    if (previous_taken) begin
      fail("a core reset long after the handshake still left the commit to be taken");
    end

    // Core reset while a commit is open
    // The core cannot acknowledge in reset, so the commit must be taken once it ends.
    begin
      realtime start;
      core_reset_begin(start);
      plan_clear();
      ring_commit(keep_settings);
      for (int i = 0; i < 3; i++) begin
        expect_status(1, 0, 0, "commit open while the core is in reset");
      end
      core_reset_end(start, core_reset_length());
      wait_status(73, 1'b0, 20, "commit after the core reset ends");
      wait_cycles(20);
      expect_status(0, 0, 1, "commit taken after the core reset");
      plan_add(short_case, 1, 0, 1'b0);
      plan_run("commit open across a core reset", 1'b0);
    end

    // Ring reset at each ring cycle of the handshake
    // A layer waits for frames, so the pending register shows whether the
    // interrupted commit was taken or dropped.
    plan_clear();
    ring_commit(keep_settings);
    wait_status(75, 1'b1, 20, "layer waiting for frames");
    for (int offset = 0; offset <= 9; offset++) begin
      fork
        ring_commit(keep_settings);
        begin
          @(ring_update_set);
          @(posedge ring_clk);
          repeat (offset) @(posedge ring_clk);
          #(RING_PERIOD / 4.0);
          ring_rst_n = 1'b0;
          repeat (4) ring_point();
          ring_rst_n = 1'b1;
        end
      join

      // Update in the first cycle after the ring reset ends is refused
      wait (!ring_busy);
      ring_acquire();
      begin
        logic seen;
        while (ring_in_reset) begin
          ring_tick(1'b0, 1'b0, 1'b0, 1'b0, seen);
        end
        ring_tick(1'b0, 1'b0, 1'b1, 1'b0, seen);
        check_refused_update("update in the first cycle after a ring reset");
      end
      ring_release();
      wait_status(73, 1'b0, 20, "commit after a ring reset in the handshake");
      ring_status(word);
      if (word[74]) begin
        note($sformatf("ring reset %0d ring cycles into the handshake: commit taken", offset));
      end else begin
        note($sformatf("ring reset %0d ring cycles into the handshake: commit dropped, committed again", offset));
        ring_commit(keep_settings);
        wait_status(74, 1'b1, 20, "commit again after a ring reset");
      end
      plan_clear();
      plan_add(short_case, 1, 0, 1'b0);
      wait_outputs($sformatf("layer before ring reset offset %0d", offset));
      wait_status(74, 1'b0, 20, "pending settings applied");
      expect_status(0, 0, 1, "next layer waiting for frames");
    end

    // Drain the last layer
    plan_clear();
    plan_add(short_case, 1, 0, 1'b0);
    plan_run("last layer of the ring reset trials", 1'b0);
  endtask
