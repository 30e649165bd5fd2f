// Cieza-CE B0 testbench

`timescale 1ns / 1ps

module cieza_ce_b0_tb;

`include "tb/cieza_ce_bench.svh"

  // Temporal clamp of B0
  localparam int RESULT_LOW = -127;
  localparam int RESULT_HIGH = 127;
  localparam int LANES = 4;
  localparam int RAILS = 4;

  // Halo and window
  localparam int HALO_ROWS = 10;
  localparam int HALO_COLUMNS = 18;
  localparam int TILE_COLUMNS = 16;

  // Built layer limits
  localparam int MAX_BUILD_FRAMES = 4;
  localparam int SPATIAL_LOAD = 256;
  localparam int POINT_ROWS = 3;
  localparam int POINT_COLUMNS = 6;
  localparam int POINTS = POINT_ROWS * POINT_COLUMNS;

  typedef int point_list [POINTS];

  function automatic int rail_value(input int index);
    case (index)
      0: return -129;
      1: return -128;
      2: return 127;
      default: return 128;
    endcase
  endfunction

  // Requantizer arithmetic of the interface
  function automatic longint scale_value(input longint value, input int multiplier, input int shift);
    longint product;
    product = value * longint'(multiplier);
    if (shift == 0) begin
      return product;
    end
    return (product + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic longint clamp_value(input longint value, input longint low, input longint high);
    return (value < low) ? low : ((value > high) ? high : value);
  endfunction

  // A result that B0 clamps, and so one that sets the flag
  function automatic bit saturates(input longint value);
    return value > RESULT_HIGH || value < RESULT_LOW;
  endfunction

  // Built layers
  // A built layer loads 256 spatial words of weight 1, so every intermediate
  // channel of a pixel is its requantized window sum, at any column count.
  // Input values sit on points three rows and three columns apart, so every
  // 3x3 window holds exactly one point, and the halo corner (9, 17) lies in
  // the window of pixel 127 alone.
  int           input_value [MAX_BUILD_FRAMES][HALO_ROWS][HALO_COLUMNS];
  int           temporal_weight [16][3][48];
  logic [127:0] temporal_image [256];
  bit           temporal_image_valid = 1'b0;
  bit           spatial_uniform = 1'b0;
  int           layer_first_saturation [MAX_LAYERS];
  int           rail_hits [LANES][RAILS];
  int           partial_high [LANES];
  int           partial_low [LANES];

  task automatic clear_counts();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int rail = 0; rail < RAILS; rail++) begin
        rail_hits[lane][rail] = 0;
      end
      partial_high[lane] = 0;
      partial_low[lane] = 0;
    end
  endtask

  // Place the point values of one frame, row by row
  task automatic set_points(input int frame, input point_list values, input int corner);
    for (int row = 0; row < HALO_ROWS; row++) begin
      for (int column = 0; column < HALO_COLUMNS; column++) begin
        input_value[frame][row][column] = 0;
      end
    end
    for (int i = 0; i < POINTS; i++) begin
      input_value[frame][3 * (i / POINT_COLUMNS) + 1][3 * (i % POINT_COLUMNS) + 1] = values[i];
    end
    input_value[frame][HALO_ROWS - 1][HALO_COLUMNS - 1] = corner;
  endtask

  // Weight i of count weights that add up to total
  function automatic int spread_weight(input int total, input int count, input int i);
    int base;
    int rest;
    base = total / count;
    rest = total - base * count;
    return base + ((i < (rest < 0 ? -rest : rest)) ? ((rest < 0) ? -1 : 1) : 0);
  endfunction

  // Weights with one sum a channel on tap 0 and small random weights on the
  // taps that a one-frame tile masks
  task automatic set_channel_sums(input int mid, input int sums [16]);
    for (int index = 0; index < 48 * mid; index++) begin
      int channel;
      int tap;
      int m;
      channel = index / (3 * mid);
      tap = (index / mid) % 3;
      m = index % mid;
      temporal_weight[channel][tap][m] = (tap == 0) ? spread_weight(sums[channel], mid, m) : random_between(-40, 40);
    end
  endtask

  // Weights whose running sum over the four-channel steps of tap 0 passes
  // the given values before it ends at the channel's sum, for 16
  // intermediate channels
  task automatic set_channel_steps(input int steps [3], input int sums [16]);
    set_channel_sums(16, sums);
    for (int index = 0; index < 256; index++) begin
      int channel;
      int step;
      int total;
      channel = index / 16;
      step = (index % 16) / 4;
      total = (step == 3) ? sums[channel] - steps[2] : steps[step] - ((step == 0) ? 0 : steps[step - 1]);
      temporal_weight[channel][0][index % 16] = spread_weight(total, 4, index % 4);
    end
  endtask

  function automatic int image_weight(input int word, input int lane, input int index);
    return int'($signed(temporal_image[word][8 * (4 * lane + index) +: 8]));
  endfunction

  // Append a built layer to the case store
  // Built layers take one frame a tile, unit multipliers and no shift in the
  // spatial requantizer. They keep the spatial weights whenever the last
  // spatial load was a built one.
  task automatic build_layer(input string name, input int mid, input int outs, input int tiles, input int tp_shift,
                             input bit keep_tp, output int layer);
    logic [72:0] settings;
    int frames;
    int quads;
    int rounds;
    int tp_words;
    int sp_words;
    int sp_mult;
    int sp_shift;
    int tp_mult;
    int intermediate [MAX_BUILD_FRAMES][FRAME_PIXELS];
    frames = tiles;
    quads = mid / 4;
    rounds = outs / 4;
    sp_mult = 1;
    sp_shift = 0;
    tp_mult = 1;
    settings = '0;
    settings[2:0] = 3'(mid / 8);
    settings[4:3] = 2'(rounds - 1);
    settings[12:5] = 8'd1;
    settings[28:13] = 16'(tiles);
    settings[44:29] = 16'(sp_mult);
    settings[49:45] = 5'(sp_shift);
    settings[65:50] = 16'(tp_mult);
    settings[70:66] = 5'(tp_shift);
    settings[71] = spatial_uniform;
    settings[72] = keep_tp;
    layer = layer_total;
    if (layer >= MAX_LAYERS || frames > MAX_BUILD_FRAMES) begin
      fail($sformatf("built layer %s does not fit the bench's store", name));
    end
    if (keep_tp && !temporal_image_valid) begin
      fail($sformatf("built layer %s keeps temporal weights that the bench did not build", name));
    end
    sp_words = spatial_uniform ? 0 : SPATIAL_LOAD;
    tp_words = keep_tp ? 0 : 3 * rounds * quads;
    if (act_fill + FRAME_BEATS * frames > MAX_ACT || out_fill + FRAME_PIXELS * frames > MAX_OUT
        || sp_fill + sp_words > MAX_SP || tp_fill + tp_words > MAX_TP) begin
      fail($sformatf("built layer %s does not fit the bench's store", name));
    end
    layer_case[layer] = name;
    layer_number[layer] = 0;
    layer_settings[layer] = settings;
    layer_frames[layer] = frames;
    layer_sp_words[layer] = sp_words;
    layer_tp_words[layer] = tp_words;
    layer_act_base[layer] = act_fill;
    layer_out_base[layer] = out_fill;
    layer_sp_base[layer] = sp_fill;
    layer_tp_base[layer] = tp_fill;
    layer_first_saturation[layer] = -1;

    // Weight loads
    for (int i = 0; i < sp_words; i++) begin
      sp_store[sp_fill + i] = {32{8'h01}};
    end
    if (sp_words > 0) begin
      spatial_uniform = 1'b1;
    end
    for (int index = 0; index < 16 * tp_words; index++) begin
      int word;
      int lane;
      int weight;
      word = index / 16;
      lane = (index % 16) / 4;
      weight = temporal_weight[4 * (word / (3 * quads)) + lane][(word / quads) % 3][4 * (word % quads) + index % 4];
      if (weight < -128 || weight > 127) begin
        fail($sformatf("%s: temporal weight %0d does not fit INT8", name, weight));
      end
      tp_store[tp_fill + word][8 * (index % 16) +: 8] = 8'(weight);
      temporal_image[word][8 * (index % 16) +: 8] = 8'(weight);
    end
    if (tp_words > 0) begin
      temporal_image_valid = 1'b1;
    end

    // Activation beats
    // Each value goes into one channel that moves along the row, so every
    // input channel carries some of them.
    for (int index = 0; index < FRAME_BEATS * frames; index++) begin
      logic [127:0] data;
      int row;
      int column;
      row = (index % FRAME_BEATS) / HALO_COLUMNS;
      column = index % HALO_COLUMNS;
      data = '0;
      data[8 * ((row + column) % 16) +: 8] = 8'(input_value[index / FRAME_BEATS][row][column]);
      act_store[act_fill + index] = data;
    end

    // Intermediate pixels
    for (int index = 0; index < FRAME_PIXELS * frames; index++) begin
      longint sum;
      int row;
      int column;
      row = (index % FRAME_PIXELS) / TILE_COLUMNS;
      column = index % TILE_COLUMNS;
      sum = 0;
      for (int tap = 0; tap < 9; tap++) begin
        sum += input_value[index / FRAME_PIXELS][row + tap / 3][column + tap % 3];
      end
      intermediate[index / FRAME_PIXELS][index % FRAME_PIXELS] = int'(clamp_value(scale_value(sum, sp_mult, sp_shift), -128, 127));
    end

    // Output beats
    // The lane accumulates tap by tap and four channels at a time, in the
    // order of the temporal weight words, and the running sums are counted
    // where their scaled value lies beyond the clamp.
    for (int index = 0; index < FRAME_PIXELS * frames * outs; index++) begin
      int frame;
      int pixel;
      int channel;
      int lane;
      int round;
      int in_tile;
      int beat;
      longint accumulator;
      longint value;
      frame = index / (FRAME_PIXELS * outs);
      pixel = (index / outs) % FRAME_PIXELS;
      channel = index % outs;
      lane = channel % LANES;
      round = channel / LANES;
      in_tile = frame % tile_frames(settings);
      beat = out_fill + FRAME_PIXELS * frame + pixel;
      if (channel == 0) begin
        out_store[beat] = '0;
      end
      accumulator = 0;
      for (int step = 0; step < 3 * quads; step++) begin
        int word;
        int weight_sum;
        longint running;
        word = 3 * round * quads + step;
        weight_sum = image_weight(word, lane, 0) + image_weight(word, lane, 1)
                     + image_weight(word, lane, 2) + image_weight(word, lane, 3);
        if (step / quads <= in_tile) begin
          accumulator += longint'(intermediate[frame - step / quads][pixel]) * weight_sum;
        end
        running = scale_value(accumulator, tp_mult, tp_shift);
        if (step < 3 * quads - 1) begin
          partial_high[lane] += (running > RESULT_HIGH);
          partial_low[lane] += (running < RESULT_LOW);
        end
      end
      value = scale_value(accumulator, tp_mult, tp_shift);
      for (int rail = 0; rail < RAILS; rail++) begin
        rail_hits[lane][rail] += (value == rail_value(rail));
      end
      if (saturates(value) && layer_first_saturation[layer] < 0) begin
        layer_first_saturation[layer] = FRAME_PIXELS * frame + pixel;
      end
      out_store[beat][8 * channel +: 8] = 8'(clamp_value(value, RESULT_LOW, RESULT_HIGH));
    end

    act_fill += FRAME_BEATS * frames;
    out_fill += FRAME_PIXELS * frames;
    sp_fill += sp_words;
    tp_fill += tp_words;
    layer_total++;
    note($sformatf("built %s: 16/%0d/%0d, %0d frames, tp %0d>>%0d, first saturating beat %0d",
                   name, mid, outs, frames, tp_mult, tp_shift, layer_first_saturation[layer]));
  endtask

  // Read a B0 case
  // flag.hex tells whether a layer has a result beyond the clamp but not
  // where, so a saturating layer is marked -2, one that can set the flag
  // from its first beat on.
  logic [31:0] flag_file [MAX_LAYERS];

  task automatic load_b0_case(input string name, output int first);
    string folder;
    folder = case_folder;
    case_folder = "tests/cases_b0";
    load_case(name, first);
    for (int i = 0; i < MAX_LAYERS; i++) begin
      flag_file[i] = '1;
    end
    $readmemh({case_folder, "/", name, "/flag.hex"}, flag_file);
    case_folder = folder;
    for (int i = first; i < layer_total; i++) begin
      if (flag_file[i - first] == '1) begin
        fail({"case ", name, ": flag.hex has fewer lines than layers"});
      end
      layer_first_saturation[i] = (flag_file[i - first] != 0) ? -2 : -1;
    end
    spatial_uniform = 1'b0;
    temporal_image_valid = 1'b0;
  endtask

  // Clamp seen at the port
  // No B0 output channel can carry 0x80, the padding channels included.
  always @(negedge clk) begin
    if (checks_armed && !core_in_reset && out_valid) begin
      for (int channel = 0; channel < 16; channel++) begin
        if (out_data[8 * channel +: 8] == 8'h80) begin
          fail($sformatf("output channel %0d carries 0x80 (-128), outside the B0 clamp of -127..127", channel));
        end
      end
    end
  end

  // Saturation flag over the ring
  task automatic read_flag(output logic value, output int beats, output realtime at);
    logic [77:0] word;
    ring_acquire();
    beats = exp_pos;
    at = $realtime;
    ring_capture_exchange('0, word);
    ring_release();
    value = word[77];
  endtask

  // Capture at a given ring_clk edge, or at the first one after it that the
  // ring is free for
  task automatic read_flag_at(input realtime due, output logic value, output realtime at);
    logic [77:0] word;
    logic seen;
    ring_acquire();
    while (ring_edge_after($realtime, 1) < due - 0.001) begin
      ring_tick(1'b0, 1'b0, 1'b0, 1'b0, seen);
    end
    at = ring_edge_after($realtime, 1);
    ring_capture_exchange('0, word);
    ring_release();
    value = word[77];
  endtask

  task automatic expect_flag(input logic value, input string what);
    logic seen;
    int beats;
    realtime at;
    read_flag(seen, beats, at);
    if (seen !== value) begin
      fail($sformatf("%s: saturation flag (status bit 77) reads %0d, expected %0d", what, seen, value));
    end
  endtask

  // First plan beat that can set the flag, -1 for none
  // known is low where a case layer comes first.
  task automatic plan_first_saturation(output int beat, output bit known);
    beat = -1;
    known = 1'b1;
    for (int item = 0; item < item_total; item++) begin
      int first;
      first = layer_first_saturation[item_layer[item]];
      if (first == -2) begin
        beat = item_out_start[item];
        known = 1'b0;
        return;
      end
      if (first >= 0) begin
        beat = item_out_start[item] + first;
        return;
      end
    end
  endtask

  // Rising edge of ring_clk count edges after a time
  function automatic realtime ring_edge_after(input realtime moment, input int count);
    realtime first;
    longint passed;
    first = RING_PHASE + RING_PERIOD / 2.0;
    passed = (moment < first) ? 0 : longint'($floor((moment - first) / RING_PERIOD + 1.0e-6)) + 1;
    return first + (passed + count - 1) * RING_PERIOD;
  endfunction

  // Run the plan while polling the flag
  // The temporal array starts a pixel only while fewer than two beats are in
  // flight or in the output skid, so no result of plan beat n exists before
  // beat n - 2 has been taken. A capture made with at most n - 4 beats taken
  // must still show the flag from before the plan. A capture at the fourth
  // ring_clk edge after beat n is first offered, or later, must show it set,
  // and one capture is aimed at exactly that edge.
  //
  // A free read holds the ring for 80 ring_clk cycles, which spans several
  // output beats at any core period. The watcher starts one only if it ends
  // before beat n can be offered at the shortest beat spacing seen so far in
  // the plan, with two beats more for the output skid, so the ring is free
  // for the aimed capture. No free read starts before that spacing is known.
  logic    flag_model = 1'b0;
  bit      watch_done;
  realtime watch_offered_at;
  realtime watch_beat_gap;
  int      exact_latency_reads = 0;

  task automatic plan_run_watch(input string what);
    int first;
    bit known;
    logic flag_before;
    int judged_before;
    int judged_after;
    plan_first_saturation(first, known);
    flag_before = flag_model;
    watch_done = 1'b0;
    watch_offered_at = -1.0;
    watch_beat_gap = -1.0;
    judged_before = 0;
    judged_after = 0;
    fork
      begin
        plan_run(what, 1'b1);
        watch_done = 1'b1;
      end
      begin
        if (first >= 0 && known) begin
          int taken;
          realtime taken_at;
          taken = exp_pos;
          taken_at = -1.0;
          while (!(out_valid && exp_pos == first && !core_in_reset)) begin
            core_point();

            // Time the beats
            if (exp_pos != taken) begin
              if (taken_at >= 0.0 && exp_pos == taken + 1
                  && (watch_beat_gap < 0.0 || $realtime - taken_at < watch_beat_gap)) begin
                watch_beat_gap = $realtime - taken_at;
              end
              taken = exp_pos;
              taken_at = $realtime;
            end
          end
          watch_offered_at = $realtime - clk_period / 4.0;
        end
      end
      begin
        bit aimed;
        realtime read_span;
        aimed = flag_before || !known || first < 0;
        read_span = (RING_BITS + 4) * RING_PERIOD;
        while (!watch_done) begin
          logic seen;
          int beats;
          realtime at;
          realtime started;

          // Aim one capture at the fourth edge after the offer
          if (!aimed && watch_offered_at >= 0.0) begin
            realtime due;
            due = ring_edge_after(watch_offered_at, 4);
            read_flag_at(due, seen, at);
            if (seen !== 1'b1) begin
              fail($sformatf("%s: flag reads 0 at the ring_clk edge %0.1f ring cycles after beat %0d was offered",
                             what, (at - watch_offered_at) / RING_PERIOD, first));
            end
            exact_latency_reads += (at < due + 0.001);
            aimed = 1'b1;
            judged_after++;
            continue;
          end

          // Wait while a free read could still hold the ring at the offer
          if (!aimed && (watch_beat_gap < 0.0
                         || (first - exp_pos - 3) * watch_beat_gap < read_span + 2.0 * RING_PERIOD)) begin
            ring_point();
            continue;
          end

          started = $realtime;
          read_flag(seen, beats, at);
          if (flag_before || first < 0 || beats <= first - 4) begin
            if (seen !== flag_before) begin
              fail($sformatf("%s: flag reads %0d with %0d beats taken, expected %0d (first saturating beat %0d)",
                             what, seen, beats, flag_before, first));
            end
            judged_before++;
          end else if (known && watch_offered_at >= 0.0
                       && ring_edge_after(at, 1) >= ring_edge_after(watch_offered_at, 4) - 0.001) begin
            if (seen !== 1'b1) begin
              fail($sformatf("%s: flag reads 0 with %0d beats taken, after saturating beat %0d", what, beats, first));
            end
            judged_after++;
          end

          // Leave the ring to the plan's own accesses
          repeat (2) ring_point();
          if ($realtime - started > read_span) begin
            read_span = $realtime - started;
          end
        end
      end
    join
    if (!flag_before && first >= 16 && judged_before == 0) begin
      fail({what, ": no flag capture was made before the first saturating beat"});
    end
    flag_model = flag_before || first >= 0;
    expect_flag(flag_model, {what, ", after the plan"});
    note($sformatf("%s: flag judged %0d times before and %0d times after saturating beat %0d",
                   what, judged_before, judged_after, first));
  endtask

  // Core reset that clears the flag
  // A long reset also reads the flag while the core is still in reset.
  task automatic core_reset_clear(input bit long_reset);
    realtime start;
    core_reset_begin(start);
    plan_clear();
    flag_model = 1'b0;
    if (long_reset) begin
      repeat (6) ring_point();
      expect_flag(1'b0, "inside a core reset");
    end
    core_reset_end(start, core_reset_length());
    expect_flag(1'b0, "after a core reset");
  endtask

  // Capture in the first ring cycle after a ring reset
  task automatic ring_after_reset(input string what);
    logic [77:0] word;
    logic seen;
    while (ring_in_reset) begin
      ring_tick(1'b0, 1'b0, 1'b0, 1'b0, seen);
    end
    ring_capture_exchange('0, word);
    if (word[77] !== flag_model) begin
      fail($sformatf("%s: first capture after the ring reset reads the flag as %0d, the core holds %0d",
                     what, word[77], flag_model));
    end
  endtask

  // Layer shapes
  typedef enum int {
    LAYER_INSIDE,
    LAYER_INSIDE_HOLDS,
    LAYER_HIGH,
    LAYER_LOW,
    LAYER_LAST_PIXEL,
    LAYER_EVERYWHERE,
    LAYER_ROUNDS,
    LAYER_ROUND_ZERO,
    LAYER_RAILS,
    LAYER_RAILS_SHIFTED
  } layer_shape;

  // Filler sums keep every result of a pixel with |y| <= 2 inside the clamp
  function automatic int filler_sum(input int channel);
    return ((channel * 37) % 127) - 63;
  endfunction

  // Point values and halo corner of a shape
  // Most shapes mix y of 1, 0 and -1. The rail shapes add y = 2, and the
  // last point with the corner gives pixel 127 a y of 2 or -2.
  function automatic int point_value(input layer_shape shape, input int lane, input int frame, input int i);
    case (shape)
      LAYER_HIGH, LAYER_LOW: begin
        if (i == POINTS - 1) begin
          return (shape == LAYER_HIGH) ? 1 : -1;
        end
        return ((i + lane) % 3) - 1;
      end
      LAYER_LAST_PIXEL: return (i == POINTS - 1) ? -1 : ((i + 1) % 3) - 1;
      LAYER_EVERYWHERE, LAYER_ROUNDS, LAYER_ROUND_ZERO: return -1;
      LAYER_RAILS, LAYER_RAILS_SHIFTED: return (((i + frame) % 4) == 3) ? 2 : (((i + frame) % 4) - 1);
      default: return ((i + 2) % 3) - 1;
    endcase
  endfunction

  function automatic int corner_value(input layer_shape shape, input int frame);
    case (shape)
      LAYER_HIGH: return 1;
      LAYER_LOW, LAYER_LAST_PIXEL: return -1;
      LAYER_RAILS, LAYER_RAILS_SHIFTED: return frame;
      default: return 0;
    endcase
  endfunction

  // Sum of the tap-0 weights of one output channel
  function automatic int channel_sum(input layer_shape shape, input int lane, input int channel);
    case (shape)
      LAYER_INSIDE, LAYER_INSIDE_HOLDS: begin
        case (channel / LANES)
          0: return 127;
          1: return -127;
          2: return 40 * (channel % LANES) - 60;
          default: return 50 - 40 * (channel % LANES);
        endcase
      end
      LAYER_HIGH, LAYER_LOW: return (channel == 5 * lane) ? 64 : filler_sum(channel);
      LAYER_LAST_PIXEL: return 64;
      LAYER_EVERYWHERE: return 128;
      LAYER_ROUNDS, LAYER_ROUND_ZERO: return (channel < LANES) ? 100 - 50 * channel : 128;
      LAYER_RAILS: return rail_value((channel % LANES + channel / LANES) % RAILS);
      default: return 2 * rail_value((channel % LANES + channel / LANES) % RAILS);
    endcase
  endfunction

  string plan_title;

  // Build one layer of a shape and append it to the plan
  task automatic plan_built(input layer_shape shape, input int lane);
    point_list values;
    int sums [16];
    int steps [3];
    int layer;
    int mid;
    int outs;
    int tiles;
    int tp_shift;
    bit keep_tp;
    int expected_first;
    mid = 8;
    outs = 16;
    tiles = 1;
    tp_shift = 0;
    keep_tp = 1'b0;
    expected_first = -1;
    case (shape)
      // No result beyond the clamp, but running sums past both rails on every lane
      LAYER_INSIDE: plan_title = "inside the clamp";
      LAYER_INSIDE_HOLDS: plan_title = "inside the clamp under output holds";

      // One result of pixel 127 at 128 or exactly -128 on one lane
      // Pixel 127 has y = 2 or -2, channel 5l has a sum of 64, and every
      // other channel stays within 63.
      LAYER_HIGH, LAYER_LOW: begin
        plan_title = $sformatf("%0d on lane %0d", (shape == LAYER_HIGH) ? 128 : -128, lane);
        expected_first = FRAME_PIXELS - 1;
      end

      // Exactly -128 on every channel of pixel 127, the last result of the layer
      LAYER_LAST_PIXEL: begin
        plan_title = "-128 on every lane at the last pixel";
        expected_first = FRAME_PIXELS - 1;
      end

      // Exactly -128 on every result
      LAYER_EVERYWHERE: begin
        plan_title = "-128 everywhere";
        expected_first = 0;
      end

      // Rounds 1 to 3 give -128, and a later layer of four output channels
      // keeps these weights in the temporal memory
      LAYER_ROUNDS: begin
        plan_title = "-128 in rounds 1 to 3";
        expected_first = 0;
      end
      LAYER_ROUND_ZERO: begin
        plan_title = "round 0 alone, rounds 1 to 3 kept in memory";
        outs = 4;
        keep_tp = 1'b1;
      end

      // Rails on every lane
      // Channel 4r + l has the sum of rail (l + r) mod 4, so each lane meets
      // all four across its rounds. Pixels with y = 1 give the rails, y = -1
      // their negatives and y = 2 results well past them. The shifted layer
      // doubles the sums and reaches the same rails through the rounding.
      default: begin
        plan_title = (shape == LAYER_RAILS) ? "rails at shift 0" : "rails at shift 1";
        tiles = 2;
        tp_shift = (shape == LAYER_RAILS) ? 0 : 1;
        expected_first = -2;
      end
    endcase
    if (shape == LAYER_INSIDE || shape == LAYER_INSIDE_HOLDS) begin
      mid = 16;
    end

    // Inputs and weights
    for (int frame = 0; frame < tiles; frame++) begin
      for (int i = 0; i < POINTS; i++) begin
        values[i] = point_value(shape, lane, frame, i);
      end
      set_points(frame, values, corner_value(shape, frame));
    end
    for (int channel = 0; channel < 16; channel++) begin
      sums[channel] = channel_sum(shape, lane, channel);
    end
    if (mid == 16) begin
      steps = '{-128, 130, -129};
      set_channel_steps(steps, sums);
      clear_counts();
    end else if (!keep_tp) begin
      set_channel_sums(mid, sums);
    end
    build_layer(plan_title, mid, outs, tiles, tp_shift, keep_tp, layer);

    // Check the shape
    if (expected_first != -2 && layer_first_saturation[layer] != expected_first) begin
      fail($sformatf("%s saturates first at beat %0d, not at beat %0d", plan_title, layer_first_saturation[layer],
                     expected_first));
    end
    for (int check = 0; check < LANES && mid == 16; check++) begin
      if (partial_high[check] == 0 || partial_low[check] == 0) begin
        fail($sformatf("%s: lane %0d has no running sum past both rails", plan_title, check));
      end
    end

    plan_add(layer, 0, 0, 1'b0);
    if (shape == LAYER_INSIDE_HOLDS) begin
      plan_hold(2, 400);
      plan_hold(FRAME_PIXELS / 2, 900);
      plan_hold(FRAME_PIXELS - 3, 300);
    end
  endtask

  // Steps of the flag run
  typedef enum int {
    STEP_LAYER,
    STEP_CORE_RESET,
    STEP_LONG_CORE_RESET,
    STEP_IDLE_READS,
    STEP_RESET_MID_LAYER
  } step_action;

  localparam int MAX_STEPS = 48;
  step_action   step_kind [MAX_STEPS];
  layer_shape   step_shape [MAX_STEPS];
  int           step_lane [MAX_STEPS];
  int           step_total = 0;

  task automatic add_step(input step_action kind, input layer_shape shape, input int lane);
    if (step_total >= MAX_STEPS) begin
      fail("too many steps");
    end
    step_kind[step_total] = kind;
    step_shape[step_total] = shape;
    step_lane[step_total] = lane;
    step_total++;
  endtask

  task automatic add_layer(input layer_shape shape, input int lane);
    add_step(STEP_LAYER, shape, lane);
  endtask

  task automatic add_action(input step_action kind);
    add_step(kind, LAYER_INSIDE, 0);
  endtask

  task automatic run_steps();
    for (int step = 0; step < step_total; step++) begin
      case (step_kind[step])
        STEP_CORE_RESET: core_reset_clear(1'b0);
        STEP_LONG_CORE_RESET: core_reset_clear(1'b1);
        STEP_IDLE_READS: begin
          repeat (6) expect_flag(flag_model, "idle");
        end

        // Core reset in the middle of a layer whose every result is -128
        STEP_RESET_MID_LAYER: begin
          plan_clear();
          plan_built(LAYER_EVERYWHERE, 0);
          commit_items();
          wait (exp_pos >= 40);
          expect_flag(1'b1, "-128 everywhere, mid-layer");
          note("core reset in the middle of a layer of -128 results");
          core_reset_clear(1'b0);
        end
        default: begin
          plan_clear();
          plan_built(step_shape[step], step_lane[step]);
          plan_run_watch(plan_title);
        end
      endcase
    end
  endtask

  // Tests

  // B0 clamp on the saturate case and on the rail layers
  task automatic test_b0_clamp();
    int saturate;
    load_b0_case("saturate", saturate);
    expect_flag(1'b0, "after reset");
    plan_clear();
    traffic_random(1);
    plan_case(saturate, layer_total - saturate);
    clear_counts();
    for (int shift = 0; shift < 2; shift++) begin
      plan_built((shift == 0) ? LAYER_RAILS : LAYER_RAILS_SHIFTED, 0);
    end
    plan_run_watch("saturate case and rail layers");
    for (int lane = 0; lane < LANES; lane++) begin
      note($sformatf("lane %0d: results of -129, -128, 127 and 128 seen %0d, %0d, %0d and %0d times",
                     lane, rail_hits[lane][0], rail_hits[lane][1], rail_hits[lane][2], rail_hits[lane][3]));
      for (int rail = 0; rail < RAILS; rail++) begin
        if (rail_hits[lane][rail] == 0) begin
          fail($sformatf("lane %0d never had a result of %0d", lane, rail_value(rail)));
        end
      end
    end
  endtask

  // Flag set by a high and by a -128 result on each lane, sticky, cleared
  // by a core reset, and never set by a value that is not a valid result
  task automatic test_b0_flag();
    traffic_smooth();
    expect_flag(1'b0, "after reset");
    add_layer(LAYER_INSIDE, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      add_layer(LAYER_HIGH, lane);
      add_layer(LAYER_INSIDE, 0);
      add_action((lane == 0) ? STEP_LONG_CORE_RESET : STEP_CORE_RESET);
      add_layer(LAYER_LOW, lane);
      add_action(STEP_CORE_RESET);
    end

    // Values that are not valid results
    // Running sums pass the rails while out_ready is held low. The datapath
    // registers are not reset, so -128 stays in the lanes across a core
    // reset at the end of a layer and in its middle. Rounds that out_groups
    // leaves out find -128 weights in the temporal memory.
    add_layer(LAYER_INSIDE_HOLDS, 0);
    add_layer(LAYER_LAST_PIXEL, 0);
    add_action(STEP_CORE_RESET);
    add_action(STEP_IDLE_READS);
    add_layer(LAYER_INSIDE, 0);
    add_action(STEP_RESET_MID_LAYER);
    add_action(STEP_IDLE_READS);
    add_layer(LAYER_INSIDE, 0);
    add_layer(LAYER_ROUNDS, 0);
    add_action(STEP_CORE_RESET);
    add_layer(LAYER_ROUND_ZERO, 0);
    run_steps();

    // Latency captures that met their edge
    note($sformatf("%0d captures at exactly the fourth ring_clk edge after a saturating beat", exact_latency_reads));
    if (exact_latency_reads < 2 * LANES) begin
      fail("fewer than eight flag captures met the fourth ring_clk edge after their beat");
    end
  endtask

  // Flag across ring resets
  task automatic test_b0_rings();
    realtime start;
    logic [77:0] word;
    logic [77:0] pattern;
    traffic_smooth();

    // Ring reset with the flag clear
    ring_acquire();
    ring_reset_pulse(4);
    ring_after_reset("ring reset with the flag clear");
    ring_release();

    // Flag set while the ring is in reset
    // The ring reset covers the layer's last beats, where its one saturating
    // result lies, and the flag is read once the ring is out.
    plan_clear();
    plan_built(LAYER_HIGH, 2);
    fork
      plan_run_watch(plan_title);
      begin
        wait (exp_pos >= FRAME_PIXELS - 24);
        ring_acquire();
        note("ring reset held over the end of the layer");
        ring_rst_n = 1'b0;
        while (exp_pos < exp_total) begin
          ring_point();
        end
        repeat (4) ring_point();
        ring_rst_n = 1'b1;
        flag_model = 1'b1;
        ring_after_reset("flag set while the ring was in reset");
        ring_release();
      end
    join

    // Ring reset alone at its minimum length, the core idle
    ring_acquire();
    ring_reset_pulse(4);
    ring_after_reset("ring reset alone with the flag set");
    ring_release();

    // Ring reset alone in mid-traffic with the flag set
    plan_clear();
    plan_built(LAYER_INSIDE, 0);
    fork
      plan_run_watch(plan_title);
      begin
        wait (exp_pos >= 50);
        ring_acquire();
        ring_reset_pulse(4);
        ring_after_reset("ring reset alone in mid-traffic");
        ring_release();
      end
    join

    // Core reset alone clears the flag and leaves the ring segment
    fork
      core_reset_clear(1'b0);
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

    // Both resets together
    plan_clear();
    plan_built(LAYER_LOW, 1);
    plan_run_watch(plan_title);
    ring_acquire();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    start = $realtime;
    repeat (4) ring_point();
    ring_rst_n = 1'b1;
    plan_clear();
    flag_model = 1'b0;
    while ($realtime < start + core_reset_length()) begin
      ring_point();
    end
    rst_n = 1'b1;
    framing_expect = 0;
    ring_after_reset("both resets together");
    ring_release();
    wait_status(73, 1'b0, 20, "after both resets");
  endtask

  // Main sequence
  // The A0 runs repeat here on the A0 cases moved to the B0 clamp, with the
  // flag left unjudged.
  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    symmetric_clamp = 1'b1;
    saturation_expect = -1;
    #1;
    note($sformatf("test %s, seed %0d, clk period %0.3f ns, ring_clk period %0.3f ns", test_name, seed, clk_period, RING_PERIOD));
    start_clean();
    case (test_name)
      "workload": test_workload();
      "stress": test_stress();
      "channels": test_channels();
      "backpressure": test_backpressure();
      "weights": test_weights();
      "ring": test_ring();
      "resets": test_resets();
      "handshake": test_handshake();
      "b0_clamp": test_b0_clamp();
      "b0_flag": test_b0_flag();
      "b0_rings": test_b0_rings();
      default: fail({"unknown test ", test_name});
    endcase
    note($sformatf("test %s finished", test_name));
    $display("BENCH PASS");
    $finish;
  end

endmodule
