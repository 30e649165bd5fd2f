// Cieza-CE convolution engine

module cieza_ce #(
  parameter int SPATIAL_COLUMNS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         act_valid,
  output logic         act_ready,
  input  logic [127:0] act_data,
  input  logic         act_last,
  input  logic         wgt_valid,
  output logic         wgt_ready,
  input  logic [255:0] wgt_data,
  input  logic         wgt_last,
  input  logic         wgt_dest,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_shift,
  input  logic         ring_update,
  input  logic         ring_capture,
  input  logic         ring_in,
  output logic         ring_out,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // Reset and port gating
  logic         core_reset;
  logic         act_ready_q;
  logic         wgt_ready_q;
  logic         out_valid_q;
  logic         out_last_q;

  // Settings crossing
  logic [72:0]  held_settings;
  logic         request;
  logic         ack;
  logic [72:0]  pending_settings;
  logic         pending_full;
  logic         apply;

  // Running settings
  logic [2:0]   last_group;
  logic [2:0]   mid_groups;
  logic [1:0]   out_groups;
  logic [7:0]   tile_frames;
  logic [15:0]  layer_tiles;
  logic [15:0]  sp_mult;
  logic [4:0]   sp_shift;
  logic [15:0]  tp_mult;
  logic [4:0]   tp_shift;

  // Layer control
  logic         layer_start;
  logic         layer_running;
  logic         weight_open;
  logic         weight_open_next;
  logic         framing_error;

  // Weight loads
  logic         sp_loaded;
  logic         tp_loaded;
  logic         load_in_progress;
  logic         sp_wgt_write;
  logic [7:0]   sp_wgt_address;
  logic [255:0] sp_wgt_data;
  logic         tp_wgt_write;
  logic [7:0]   tp_wgt_address;
  logic [127:0] tp_wgt_data;

  // Input buffers
  logic [1:0]   buffer_full;
  logic [1:0]   buffer_release;
  logic         read_strobe;
  logic         read_select;
  logic [7:0]   read_address;
  logic [127:0] buffer_data0;
  logic [127:0] buffer_data1;

  // Spatial pipeline
  logic         s0_valid;
  logic [1:0]   s0_quarter;
  logic         s0_pixel_end;
  logic [1:0]   s1_quarter;
  logic         s1_first;
  logic         s1_group_end;
  logic         s1_pixel_end;
  logic [31:0]  s2_slice;
  logic [24*SPATIAL_COLUMNS-1:0] accumulators;
  logic         window_busy;
  logic         requant_busy;

  // Credit and stall
  logic         credit_available_q;
  logic         load_next_q;
  logic         stall;
  logic         spatial_enable;
  logic         spatial_clock_enable;
  logic         credit_return;

  // Pixels to the back end
  logic         mid_load;
  logic [383:0] mid_pixel;
  logic [6:0]   mid_index;
  logic [1:0]   mid_slot;
  logic [2:0]   mid_taps;
  logic         mid_last;

  // Slots and temporal array
  logic [127:0] slot_word0;
  logic [127:0] slot_word1;
  logic [127:0] slot_word2;
  logic [2:0]   entry_load;
  logic [2:0]   slot_write;
  logic         slot_write_bank;
  logic [7:0]   slot_write_address;
  logic         slot_read;
  logic         slot_read_bank;
  logic [7:0]   slot_read_address;
  logic [127:0] tap_word0;
  logic [127:0] tap_word1;
  logic [127:0] tap_word2;
  logic         entry_full;
  logic         temporal_idle;
  logic         requant_idle;
  logic         round_valid;
  logic         round_last;
  logic [95:0]  round_result;
  logic         beat_valid;
  logic         beat_last;
  logic [127:0] beat_data;

  // Core reset
  cieza_reset_sync u_core_reset_sync (
    .clk         (clk),
    .raw_reset_n (rst_n),
    .reset       (core_reset)
  );

  // Close the stream ports in reset
  assign act_ready = act_ready_q & ~core_reset;
  assign wgt_ready = wgt_ready_q & ~core_reset;
  assign out_valid = out_valid_q & ~core_reset;

  // Qualify the last flag with valid
  // The skid's data registers carry no reset, so out_last would be unknown
  // until the first beat without this gate.
  assign out_last = out_last_q & out_valid;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Register ring
  cieza_ring_segment u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .ring_capture  (ring_capture),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .held_settings (held_settings),
    .request       (request),
    .ack           (ack),
    .pending_full  (pending_full),
    .layer_running (layer_running),
    .framing_error (framing_error)
  );

  cieza_settings_sync u_settings (
    .clk              (clk),
    .core_reset       (core_reset),
    .held_settings    (held_settings),
    .request          (request),
    .ack              (ack),
    .pending_settings (pending_settings),
    .pending_full     (pending_full),
    .apply            (apply)
  );

  // Sequencer
  cieza_sequencer #(
    .SPATIAL_COLUMNS (SPATIAL_COLUMNS)
  ) u_sequencer (
    .clk                  (clk),
    .core_reset           (core_reset),
    .pending_settings     (pending_settings),
    .pending_full         (pending_full),
    .apply                (apply),
    .sp_loaded            (sp_loaded),
    .tp_loaded            (tp_loaded),
    .load_in_progress     (load_in_progress),
    .layer_start          (layer_start),
    .weight_open          (weight_open),
    .weight_open_next     (weight_open_next),
    .window_busy          (window_busy),
    .requant_busy         (requant_busy),
    .load_next_q          (load_next_q),
    .credit_return        (credit_return),
    .temporal_idle        (temporal_idle),
    .credit_available_q   (credit_available_q),
    .stall                (stall),
    .spatial_enable       (spatial_enable),
    .spatial_clock_enable (spatial_clock_enable),
    .mid_load             (mid_load),
    .layer_running        (layer_running),
    .last_group           (last_group),
    .mid_groups           (mid_groups),
    .out_groups           (out_groups),
    .tile_frames          (tile_frames),
    .layer_tiles          (layer_tiles),
    .sp_mult              (sp_mult),
    .sp_shift             (sp_shift),
    .tp_mult              (tp_mult),
    .tp_shift             (tp_shift)
  );

  // Weight loader
  cieza_weight_loader u_loader (
    .clk              (clk),
    .core_reset       (core_reset),
    .wgt_valid        (wgt_valid),
    .wgt_ready_q      (wgt_ready_q),
    .wgt_data         (wgt_data),
    .wgt_last         (wgt_last),
    .wgt_dest         (wgt_dest),
    .weight_open      (weight_open),
    .weight_open_next (weight_open_next),
    .layer_start      (layer_start),
    .sp_loaded        (sp_loaded),
    .tp_loaded        (tp_loaded),
    .load_in_progress (load_in_progress),
    .sp_wgt_write     (sp_wgt_write),
    .sp_wgt_address   (sp_wgt_address),
    .sp_wgt_data      (sp_wgt_data),
    .tp_wgt_write     (tp_wgt_write),
    .tp_wgt_address   (tp_wgt_address),
    .tp_wgt_data      (tp_wgt_data)
  );

  // Input reader
  cieza_input_reader u_reader (
    .clk            (clk),
    .core_reset     (core_reset),
    .test_enable    (scan_en),
    .act_valid      (act_valid),
    .act_ready_q    (act_ready_q),
    .act_data       (act_data),
    .act_last       (act_last),
    .spatial_enable (spatial_enable),
    .read_strobe    (read_strobe),
    .read_select    (read_select),
    .read_address   (read_address),
    .buffer_release (buffer_release),
    .buffer_full    (buffer_full),
    .buffer_data0   (buffer_data0),
    .buffer_data1   (buffer_data1),
    .framing_error  (framing_error)
  );

  // Window walk
  cieza_window u_window (
    .clk            (clk),
    .core_reset     (core_reset),
    .clock_enable   (spatial_clock_enable),
    .test_enable    (scan_en),
    .layer_start    (layer_start),
    .last_group     (last_group),
    .tile_frames    (tile_frames),
    .layer_tiles    (layer_tiles),
    .buffer_full    (buffer_full),
    .buffer_release (buffer_release),
    .read_strobe    (read_strobe),
    .read_select    (read_select),
    .read_address   (read_address),
    .buffer_data0   (buffer_data0),
    .buffer_data1   (buffer_data1),
    .s0_valid       (s0_valid),
    .s0_quarter     (s0_quarter),
    .s0_pixel_end   (s0_pixel_end),
    .s1_quarter     (s1_quarter),
    .s1_first       (s1_first),
    .s1_group_end   (s1_group_end),
    .s1_pixel_end   (s1_pixel_end),
    .s2_slice       (s2_slice),
    .busy           (window_busy)
  );

  // Spatial array
  cieza_spatial_array #(
    .SPATIAL_COLUMNS (SPATIAL_COLUMNS)
  ) u_spatial (
    .clk                  (clk),
    .core_reset           (core_reset),
    .clock_enable         (spatial_clock_enable),
    .spatial_enable       (spatial_enable),
    .test_enable          (scan_en),
    .s0_valid             (s0_valid),
    .s0_quarter           (s0_quarter),
    .s0_pixel_end         (s0_pixel_end),
    .s1_quarter           (s1_quarter),
    .s1_first             (s1_first),
    .s2_slice             (s2_slice),
    .weight_write         (sp_wgt_write),
    .weight_write_address (sp_wgt_address),
    .weight_write_data    (sp_wgt_data),
    .accumulators         (accumulators)
  );

  // Spatial requantizer
  cieza_spatial_requant #(
    .SPATIAL_COLUMNS (SPATIAL_COLUMNS)
  ) u_sp_requant (
    .clk          (clk),
    .core_reset   (core_reset),
    .clock_enable (spatial_clock_enable),
    .test_enable  (scan_en),
    .s1_group_end (s1_group_end),
    .s1_pixel_end (s1_pixel_end),
    .accumulators (accumulators),
    .tile_frames  (tile_frames),
    .sp_mult      (sp_mult),
    .sp_shift     (sp_shift),
    .load_next_q  (load_next_q),
    .mid_pixel    (mid_pixel),
    .mid_index    (mid_index),
    .mid_slot     (mid_slot),
    .mid_taps     (mid_taps),
    .mid_last     (mid_last),
    .busy         (requant_busy)
  );

  // Frame slots
  cieza_slot_control u_slots (
    .clk                (clk),
    .core_reset         (core_reset),
    .mid_load           (mid_load),
    .mid_pixel          (mid_pixel),
    .mid_index          (mid_index),
    .mid_slot           (mid_slot),
    .slot_word0         (slot_word0),
    .slot_word1         (slot_word1),
    .slot_word2         (slot_word2),
    .entry_load         (entry_load),
    .slot_write         (slot_write),
    .slot_write_bank    (slot_write_bank),
    .slot_write_address (slot_write_address),
    .slot_read          (slot_read),
    .slot_read_bank     (slot_read_bank),
    .slot_read_address  (slot_read_address)
  );

  // Read crossbar
  cieza_read_crossbar u_crossbar (
    .clk        (clk),
    .mid_load   (mid_load),
    .mid_slot   (mid_slot),
    .mid_taps   (mid_taps),
    .slot_word0 (slot_word0),
    .slot_word1 (slot_word1),
    .slot_word2 (slot_word2),
    .tap_word0  (tap_word0),
    .tap_word1  (tap_word1),
    .tap_word2  (tap_word2)
  );

  // Temporal array
  cieza_temporal_array u_temporal (
    .clk            (clk),
    .core_reset     (core_reset),
    .tap_word0      (tap_word0),
    .tap_word1      (tap_word1),
    .tap_word2      (tap_word2),
    .entry_load     (entry_load),
    .mid_last       (mid_last),
    .mid_groups     (mid_groups),
    .out_groups     (out_groups),
    .tp_wgt_write   (tp_wgt_write),
    .tp_wgt_address (tp_wgt_address),
    .tp_wgt_data    (tp_wgt_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .requant_idle   (requant_idle),
    .entry_full     (entry_full),
    .credit_return  (credit_return),
    .temporal_idle  (temporal_idle),
    .round_valid    (round_valid),
    .round_last     (round_last),
    .round_result   (round_result)
  );

  // Temporal requantizer
  cieza_temporal_requant u_tp_requant (
    .clk          (clk),
    .core_reset   (core_reset),
    .round_valid  (round_valid),
    .round_last   (round_last),
    .round_result (round_result),
    .tp_mult      (tp_mult),
    .tp_shift     (tp_shift),
    .out_groups   (out_groups),
    .beat_valid   (beat_valid),
    .beat_last    (beat_last),
    .beat_data    (beat_data),
    .requant_idle (requant_idle)
  );

  // Output skid
  // The temporal array counts the beats ahead of it and never pushes into
  // a full buffer, so the skid's ready is not watched.
  cieza_stream_skid #(
    .WIDTH (129)
  ) u_out_skid (
    .clk       (clk),
    .rst       (core_reset),
    .in_allow  (1'b1),
    .in_valid  (beat_valid),
    .in_ready  (),
    .in_data   ({beat_last, beat_data}),
    .out_valid (out_valid_q),
    .out_ready (out_ready),
    .out_data  ({out_last_q, out_data})
  );

  // Pipeline checks
  cieza_pipeline_checks u_checks (
    .clk                (clk),
    .core_reset         (core_reset),
    .mid_load           (mid_load),
    .credit_available_q (credit_available_q),
    .load_next_q        (load_next_q),
    .stall              (stall),
    .spatial_enable     (spatial_enable),
    .slot_write         (slot_write),
    .slot_write_bank    (slot_write_bank),
    .slot_write_address (slot_write_address),
    .slot_read          (slot_read),
    .slot_read_bank     (slot_read_bank),
    .slot_read_address  (slot_read_address),
    .entry_full         (entry_full),
    .credit_return      (credit_return)
  );

endmodule
