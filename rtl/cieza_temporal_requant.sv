// Temporal requantizer

module cieza_temporal_requant (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         round_valid,
  input  logic         round_last,
  input  logic [95:0]  round_result,
  input  logic [15:0]  tp_mult,
  input  logic [4:0]   tp_shift,
  input  logic [1:0]   out_groups,
  output logic         beat_valid,
  output logic         beat_last,
  output logic [127:0] beat_data,
  output logic         requant_idle
);

  logic [3:1]  stage_valid_q;
  logic [3:1]  stage_last_q;
  logic [30:0] rounding_q;
  logic [1:0]  round_count_q;
  logic        final_round;
  logic [2:0]  stage_enable;
  logic [3:0]  byte_load;
  logic        beat_valid_q;
  logic        beat_last_q;
  logic [31:0] lane_bytes [4];

  // Step the requantizer stages
  always_ff @(posedge clk) begin
    if (core_reset)
      stage_valid_q <= '0;
    else
      stage_valid_q <= {stage_valid_q[2:1], round_valid};
  end

  always_ff @(posedge clk) begin
    stage_last_q <= {stage_last_q[2:1], round_last};
  end

  assign stage_enable = {stage_valid_q[2:1], round_valid};

  // Count rounds of the pixel
  assign final_round = (round_count_q == out_groups);

  always_ff @(posedge clk) begin
    if (core_reset)
      round_count_q <= '0;
    else if (stage_valid_q[3])
      round_count_q <= final_round ? 2'd0 : round_count_q + 2'd1;
  end

  // Copy the rounding setting beside the lanes
  // The settings are static while a layer runs, so a registered copy only
  // takes the wire from the sequencer out of the adder paths. Each lane
  // keeps its own copy of the multiplier.
  always_ff @(posedge clk) begin
    if (tp_shift == 5'd0)
      rounding_q <= '0;
    else
      rounding_q <= 31'd1 << (tp_shift - 5'd1);
  end

  // Load the byte of this round
  assign byte_load = {4{stage_valid_q[3]}} & (4'd1 << round_count_q);

  // Lanes
  cieza_temporal_lane u_lane0 (
    .clk           (clk),
    .accumulator   (round_result[23:0]),
    .tp_mult       (tp_mult),
    .rounding      (rounding_q),
    .shift         (tp_shift),
    .stage_enable  (stage_enable),
    .byte_load     (byte_load),
    .channel_bytes (lane_bytes[0])
  );

  cieza_temporal_lane u_lane1 (
    .clk           (clk),
    .accumulator   (round_result[47:24]),
    .tp_mult       (tp_mult),
    .rounding      (rounding_q),
    .shift         (tp_shift),
    .stage_enable  (stage_enable),
    .byte_load     (byte_load),
    .channel_bytes (lane_bytes[1])
  );

  cieza_temporal_lane u_lane2 (
    .clk           (clk),
    .accumulator   (round_result[71:48]),
    .tp_mult       (tp_mult),
    .rounding      (rounding_q),
    .shift         (tp_shift),
    .stage_enable  (stage_enable),
    .byte_load     (byte_load),
    .channel_bytes (lane_bytes[2])
  );

  cieza_temporal_lane u_lane3 (
    .clk           (clk),
    .accumulator   (round_result[95:72]),
    .tp_mult       (tp_mult),
    .rounding      (rounding_q),
    .shift         (tp_shift),
    .stage_enable  (stage_enable),
    .byte_load     (byte_load),
    .channel_bytes (lane_bytes[3])
  );

  // Push the beat after its last round
  always_ff @(posedge clk) begin
    if (core_reset)
      beat_valid_q <= 1'b0;
    else
      beat_valid_q <= stage_valid_q[3] & final_round;
  end

  always_ff @(posedge clk) begin
    beat_last_q <= stage_last_q[3];
  end

  assign beat_valid = beat_valid_q;
  assign beat_last = beat_last_q;

  // Interleave lanes, zeroing unused channels
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int l = 0; l < 4; l++) begin
        beat_data[8 * (4 * r + l) +: 8] = lane_bytes[l][8 * r +: 8] & {8{2'(r) <= out_groups}};
      end
    end
  end

  // Report idle
  assign requant_idle = ~|stage_valid_q & ~beat_valid_q;

endmodule
