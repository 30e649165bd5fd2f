// Spatial requantizer

module cieza_spatial_requant #(
  parameter int SPATIAL_COLUMNS = 8
) (
  input  logic                            clk,
  input  logic                            core_reset,
  input  logic                            clock_enable,
  input  logic                            test_enable,
  input  logic                            s1_group_end,
  input  logic                            s1_pixel_end,
  input  logic [24*SPATIAL_COLUMNS-1:0]   accumulators,
  input  logic [7:0]                      tile_frames,
  input  logic [15:0]                     sp_mult,
  input  logic [4:0]                      sp_shift,
  output logic                            load_next_q,
  output logic [383:0]                    mid_pixel,
  output logic [6:0]                      mid_index,
  output logic [1:0]                      mid_slot,
  output logic [2:0]                      mid_taps,
  output logic                            mid_last,
  output logic                            busy
);

  localparam int CHANNEL_BITS = $clog2(SPATIAL_COLUMNS);
  localparam logic [CHANNEL_BITS-1:0] LAST_CHANNEL = CHANNEL_BITS'(SPATIAL_COLUMNS - 1);

  logic                      requant_clock;

  logic [6:2]                group_end_q;
  logic [6:2]                pixel_end_q;
  logic [23:0]               hold_q [SPATIAL_COLUMNS];
  logic                      hold_active_q;
  logic                      hold_last_q;
  logic [CHANNEL_BITS-1:0]   channel_q;
  logic [5:0]                byte_index_q;
  logic                      channel_last;
  logic                      pixel_last;

  logic                      valid_r1_q;
  logic                      last_r1_q;
  logic [5:0]                index_r1_q;
  logic signed [23:0]        value_r1_q;

  logic                      valid_r2_q;
  logic                      last_r2_q;
  logic [5:0]                index_r2_q;
  logic signed [32:0]        low_r2_q;
  logic signed [31:0]        high_r2_q;

  logic                      valid_r3_q;
  logic                      last_r3_q;
  logic [5:0]                index_r3_q;
  logic signed [39:0]        product_r3_q;

  logic                      valid_r4_q;
  logic                      last_r4_q;
  logic [5:0]                index_r4_q;
  logic signed [39:0]        coarse_r4_q;

  logic [30:0]               rounding;
  logic signed [39:0]        fine;
  logic                      clamp_high;
  logic                      clamp_low;
  logic [7:0]                result;
  logic [383:0]              collect_q;

  logic [6:0]                next_index_q;
  logic [7:0]                next_frame_q;
  logic [1:0]                next_slot_q;
  logic                      tile_end;
  logic [383:0]              mid_pixel_q;
  logic [6:0]                mid_index_q;
  logic [1:0]                mid_slot_q;
  logic [2:1]                mid_taps_q;
  logic                      mid_last_q;

  // Requantizer clock
  cieza_clock_gate u_requant_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (requant_clock)
  );

  // Follow the group end to the accumulators
  always_ff @(posedge requant_clock) begin
    if (core_reset)
      group_end_q <= '0;
    else
      group_end_q <= {group_end_q[5:2], s1_group_end};
  end

  always_ff @(posedge requant_clock) begin
    pixel_end_q <= {pixel_end_q[5:2], s1_pixel_end};
  end

  // Hold the finished group
  always_ff @(posedge requant_clock) begin
    if (group_end_q[6]) begin
      for (int c = 0; c < SPATIAL_COLUMNS; c++) begin
        hold_q[c] <= accumulators[24 * c +: 24];
      end
      hold_last_q <= pixel_end_q[6];
    end
  end

  // Walk the held channels
  assign channel_last = (channel_q == LAST_CHANNEL);
  assign pixel_last = hold_last_q & channel_last;

  always_ff @(posedge requant_clock) begin
    if (core_reset)
      hold_active_q <= 1'b0;
    else if (group_end_q[6])
      hold_active_q <= 1'b1;
    else if (channel_last)
      hold_active_q <= 1'b0;
  end

  always_ff @(posedge requant_clock) begin
    if (core_reset)
      channel_q <= '0;
    else if (hold_active_q)
      channel_q <= channel_last ? '0 : channel_q + 1'b1;
  end

  // Number the pixel's channels in order
  always_ff @(posedge requant_clock) begin
    if (core_reset)
      byte_index_q <= '0;
    else if (hold_active_q)
      byte_index_q <= pixel_last ? 6'd0 : byte_index_q + 6'd1;
  end

  // Stage valids
  always_ff @(posedge requant_clock) begin
    if (core_reset) begin
      valid_r1_q <= 1'b0;
      valid_r2_q <= 1'b0;
      valid_r3_q <= 1'b0;
      valid_r4_q <= 1'b0;
    end else begin
      valid_r1_q <= hold_active_q;
      valid_r2_q <= valid_r1_q;
      valid_r3_q <= valid_r2_q;
      valid_r4_q <= valid_r3_q;
    end
  end

  // Select the channel
  always_ff @(posedge requant_clock) begin
    if (hold_active_q) begin
      value_r1_q <= hold_q[channel_q];
      index_r1_q <= byte_index_q;
      last_r1_q <= pixel_last;
    end
  end

  // Multiply by each multiplier byte, adding the rounding bit
  assign rounding = 31'((32'd1 << sp_shift) >> 1);

  always_ff @(posedge requant_clock) begin
    if (valid_r1_q) begin
      low_r2_q <= value_r1_q * $signed({1'b0, sp_mult[7:0]}) + $signed({2'b00, rounding});
      high_r2_q <= value_r1_q * $signed({1'b0, sp_mult[15:8]});
      index_r2_q <= index_r1_q;
      last_r2_q <= last_r1_q;
    end
  end

  // Add the partial products
  always_ff @(posedge requant_clock) begin
    if (valid_r2_q) begin
      product_r3_q <= 40'(low_r2_q) + $signed({high_r2_q, 8'd0});
      index_r3_q <= index_r2_q;
      last_r3_q <= last_r2_q;
    end
  end

  // Shift by whole nibbles
  always_ff @(posedge requant_clock) begin
    if (valid_r3_q) begin
      coarse_r4_q <= product_r3_q >>> {sp_shift[4:2], 2'b00};
      index_r4_q <= index_r3_q;
      last_r4_q <= last_r3_q;
    end
  end

  // Finish the shift and clamp
  assign fine = coarse_r4_q >>> sp_shift[1:0];
  assign clamp_high = ~fine[39] & (|fine[38:7]);
  assign clamp_low = fine[39] & ~(&fine[38:7]);

  always_comb begin
    if (clamp_high)
      result = 8'h7f;
    else if (clamp_low)
      result = 8'h80;
    else
      result = fine[7:0];
  end

  // Collect the pixel
  always_ff @(posedge requant_clock) begin
    for (int m = 0; m < 48; m++) begin
      if (valid_r4_q & (index_r4_q == 6'(m)))
        collect_q[8 * m +: 8] <= result;
    end
  end

  // Load the output register after the pixel's last channel
  always_ff @(posedge requant_clock) begin
    if (core_reset)
      load_next_q <= 1'b0;
    else
      load_next_q <= valid_r4_q & last_r4_q;
  end

  // Number pixels, frames and slots at the output
  assign tile_end = (next_frame_q + 8'd1 == tile_frames);

  always_ff @(posedge requant_clock) begin
    if (core_reset) begin
      next_index_q <= '0;
      next_frame_q <= '0;
      next_slot_q <= '0;
    end else if (load_next_q) begin
      next_index_q <= next_index_q + 7'd1;
      if (next_index_q == 7'd127) begin
        next_frame_q <= tile_end ? 8'd0 : next_frame_q + 8'd1;
        next_slot_q <= (tile_end | (next_slot_q == 2'd2)) ? 2'd0 : next_slot_q + 2'd1;
      end
    end
  end

  // Output register
  always_ff @(posedge requant_clock) begin
    if (load_next_q) begin
      mid_pixel_q <= collect_q;
      mid_index_q <= next_index_q;
      mid_slot_q <= next_slot_q;
      mid_taps_q <= {next_frame_q > 8'd1, next_frame_q != 8'd0};
      mid_last_q <= (next_index_q == 7'd127);
    end
  end

  assign mid_pixel = mid_pixel_q;
  assign mid_index = mid_index_q;
  assign mid_slot = mid_slot_q;
  assign mid_taps = {mid_taps_q, 1'b1};
  assign mid_last = mid_last_q;

  // Report work in flight
  assign busy = (|group_end_q) | hold_active_q | valid_r1_q | valid_r2_q | valid_r3_q | valid_r4_q | load_next_q;

endmodule
