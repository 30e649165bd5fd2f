// Window walk

module cieza_window (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         clock_enable,
  input  logic         test_enable,
  input  logic         layer_start,
  input  logic [2:0]   last_group,
  input  logic [7:0]   tile_frames,
  input  logic [15:0]  layer_tiles,
  input  logic [1:0]   buffer_full,
  output logic [1:0]   buffer_release,
  output logic         read_strobe,
  output logic         read_select,
  output logic [7:0]   read_address,
  input  logic [127:0] buffer_data0,
  input  logic [127:0] buffer_data1,
  output logic         s0_valid,
  output logic [1:0]   s0_quarter,
  output logic         s0_pixel_end,
  output logic [1:0]   s1_quarter,
  output logic         s1_first,
  output logic         s1_group_end,
  output logic         s1_pixel_end,
  output logic [31:0]  s2_slice,
  output logic         busy
);

  logic         window_clock;

  logic         valid_q;
  logic [1:0]   quarter_q;
  logic [1:0]   tap_row_q;
  logic [1:0]   tap_column_q;
  logic [2:0]   group_q;
  logic [6:0]   pixel_q;
  logic [7:0]   base_address_q;
  logic [7:0]   tap_address_q;
  logic         select_q;
  logic [7:0]   frame_q;
  logic [15:0]  tile_q;
  logic         open_q;
  logic [1:0]   release_q;

  logic [1:0]   quarter_s1_q;
  logic         select_s1_q;
  logic         first_s1_q;
  logic         group_end_s1_q;
  logic         pixel_end_s1_q;
  logic         frame_end_s1_q;
  logic [31:0]  slice_q;

  logic         quarter_last;
  logic         tap_column_last;
  logic         tap_last;
  logic         group_done;
  logic         pixel_done;
  logic         frame_done;
  logic         layer_done;
  logic [7:0]   frame_next;
  logic [15:0]  tile_next;
  logic         tile_done;
  logic         tiles_done;
  logic [7:0]   tap_step;
  logic [7:0]   base_next;
  logic         select_next;
  logic         open_next;
  logic [127:0] tap_word;

  // Window clock
  cieza_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (window_clock)
  );

  // Find the ends of the loops
  assign quarter_last = (quarter_q == 2'd3);
  assign tap_column_last = (tap_column_q == 2'd2);
  assign tap_last = (tap_row_q == 2'd2) & tap_column_last;
  assign group_done = valid_q & quarter_last & tap_last;
  assign pixel_done = group_done & (group_q == last_group);
  assign frame_done = pixel_done & (pixel_q == 7'd127);
  assign frame_next = frame_q + 8'd1;
  assign tile_next = tile_q + 16'd1;
  assign tile_done = (frame_next == tile_frames);
  assign tiles_done = (tile_next == layer_tiles);
  assign layer_done = frame_done & tile_done & tiles_done;

  // Step the channel quarter
  always_ff @(posedge window_clock) begin
    if (core_reset)
      quarter_q <= '0;
    else if (valid_q)
      quarter_q <= quarter_q + 2'd1;
  end

  // Step the tap
  always_ff @(posedge window_clock) begin
    if (core_reset) begin
      tap_row_q <= '0;
      tap_column_q <= '0;
    end else if (valid_q & quarter_last) begin
      tap_column_q <= tap_column_last ? 2'd0 : tap_column_q + 2'd1;
      if (tap_column_last)
        tap_row_q <= (tap_row_q == 2'd2) ? 2'd0 : tap_row_q + 2'd1;
    end
  end

  // Address the next tap
  // A tap row is 18 words apart, so the step after the third column is 16.
  assign tap_step = tap_column_last ? 8'd16 : 8'd1;
  assign base_next = (pixel_q == 7'd127) ? 8'd0 : base_address_q + ((pixel_q[3:0] == 4'd15) ? 8'd3 : 8'd1);

  always_ff @(posedge window_clock) begin
    if (core_reset)
      tap_address_q <= '0;
    else if (valid_q & quarter_last) begin
      if (!tap_last)
        tap_address_q <= tap_address_q + tap_step;
      else if (pixel_done)
        tap_address_q <= base_next;
      else
        tap_address_q <= base_address_q;
    end
  end

  // Step the group
  always_ff @(posedge window_clock) begin
    if (core_reset)
      group_q <= '0;
    else if (group_done)
      group_q <= pixel_done ? 3'd0 : group_q + 3'd1;
  end

  // Step the pixel
  always_ff @(posedge window_clock) begin
    if (core_reset) begin
      pixel_q <= '0;
      base_address_q <= '0;
    end else if (pixel_done) begin
      pixel_q <= pixel_q + 7'd1;
      base_address_q <= base_next;
    end
  end

  // Step frame and tile
  always_ff @(posedge window_clock) begin
    if (core_reset) begin
      frame_q <= '0;
      tile_q <= '0;
    end else if (frame_done) begin
      frame_q <= tile_done ? 8'd0 : frame_next;
      if (tile_done)
        tile_q <= tiles_done ? 16'd0 : tile_next;
    end
  end

  // Move to the other buffer
  assign select_next = select_q ^ frame_done;

  always_ff @(posedge window_clock) begin
    if (core_reset)
      select_q <= 1'b0;
    else
      select_q <= select_next;
  end

  // Open the walk for the layer's frames
  assign open_next = layer_start | (open_q & ~layer_done);

  always_ff @(posedge window_clock) begin
    if (core_reset)
      open_q <= 1'b0;
    else
      open_q <= open_next;
  end

  // Issue a frame once its buffer is full
  always_ff @(posedge window_clock) begin
    if (core_reset)
      valid_q <= 1'b0;
    else
      valid_q <= (valid_q & ~frame_done) | (open_next & buffer_full[select_next]);
  end

  // Read each tap once, in its first quarter
  assign read_strobe = valid_q & (quarter_q == 2'd0);
  assign read_select = select_q;
  assign read_address = tap_address_q;

  assign s0_valid = valid_q;
  assign s0_quarter = quarter_q;
  assign s0_pixel_end = pixel_done;

  // Delay the step flags
  always_ff @(posedge window_clock) begin
    if (core_reset) begin
      first_s1_q <= 1'b0;
      group_end_s1_q <= 1'b0;
      frame_end_s1_q <= 1'b0;
    end else begin
      first_s1_q <= valid_q & (quarter_q == 2'd0) & (tap_row_q == 2'd0) & (tap_column_q == 2'd0);
      group_end_s1_q <= group_done;
      frame_end_s1_q <= frame_done;
    end
  end

  always_ff @(posedge window_clock) begin
    quarter_s1_q <= quarter_q;
    select_s1_q <= select_q;
    pixel_end_s1_q <= pixel_done;
  end

  assign s1_quarter = quarter_s1_q;
  assign s1_first = first_s1_q;
  assign s1_group_end = group_end_s1_q;
  assign s1_pixel_end = pixel_end_s1_q;

  // Release the buffer after its last slice
  // The release waits for the slice register, because a write to the
  // buffer also replaces its read port's output.
  always_ff @(posedge window_clock) begin
    if (core_reset)
      release_q <= '0;
    else if (frame_end_s1_q)
      release_q[select_s1_q] <= ~release_q[select_s1_q];
  end

  assign buffer_release = release_q;

  // Select the channel quarter
  assign tap_word = select_s1_q ? buffer_data1 : buffer_data0;

  always_ff @(posedge window_clock) begin
    slice_q <= tap_word[32 * quarter_s1_q +: 32];
  end

  assign s2_slice = slice_q;

  // Report work in flight
  assign busy = open_q | valid_q | group_end_s1_q;

endmodule
