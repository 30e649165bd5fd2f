// Temporal requantizer lane

module cieza_temporal_lane (
  input  logic        clk,
  input  logic [23:0] accumulator,
  input  logic [15:0] tp_mult,
  input  logic [30:0] rounding,
  input  logic [4:0]  shift,
  input  logic [2:0]  stage_enable,
  input  logic [3:0]  byte_load,
  output logic [31:0] channel_bytes
);

  (* keep *) logic [15:0] multiplier_q;
  logic signed [31:0] partial_low_q;
  logic signed [31:0] partial_high_q;
  logic signed [39:0] product_q;
  logic        [39:0] value_q;
  (* keep *) logic    clamp_high;
  (* keep *) logic    clamp_low;
  logic        [7:0]  clamped;

  // Copy the multiplier into the lane
  // The setting is static while a layer runs. One copy a lane, placed with
  // its multipliers, keeps each bit's fanout inside the lane: a single copy
  // for all four lanes drove 96 partial-product gates and missed setup at
  // the slow corner after routing. The keep attribute stops synthesis from
  // merging the four equal copies.
  always_ff @(posedge clk) begin
    multiplier_q <= tp_mult;
  end

  // Multiply by each multiplier byte
  always_ff @(posedge clk) begin
    if (stage_enable[0]) begin
      partial_low_q <= $signed(accumulator) * $signed({1'b0, multiplier_q[7:0]});
      partial_high_q <= $signed(accumulator) * $signed({1'b0, multiplier_q[15:8]});
    end
  end

  // Add the partial products and the rounding bit
  always_ff @(posedge clk) begin
    if (stage_enable[1])
      product_q <= 40'(partial_low_q) + $signed({partial_high_q, 8'd0}) + $signed({9'd0, rounding});
  end

  // Shift right
  always_ff @(posedge clk) begin
    if (stage_enable[2])
      value_q <= product_q >>> shift;
  end

  // Detect values outside -128..127
  assign clamp_high = ~value_q[39] & (|value_q[38:7]);
  assign clamp_low = value_q[39] & ~(&value_q[38:7]);

  // Clamp
  always_comb begin
    if (clamp_high)
      clamped = 8'h7f;
    else if (clamp_low)
      clamped = 8'h80;
    else
      clamped = value_q[7:0];
  end

  // Store the result in its round's byte
  // Keep other logic off the path from the clamp mux to these flops, because
  // the symmetric clamp of the B0 respin is patched in here from spare cells.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (byte_load[r])
        channel_bytes[8 * r +: 8] <= clamped;
    end
  end

endmodule
