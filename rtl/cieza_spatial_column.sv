// Spatial column

module cieza_spatial_column (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        test_enable,
  input  logic [31:0] weights,
  input  logic [31:0] activations,
  input  logic        first,
  output logic [23:0] accumulator
);

  logic               column_clock;
  logic [31:0]        weight_q;
  logic [31:0]        activation_q;
  logic               first_s3_q;
  logic               first_s4_q;
  logic               first_s5_q;
  logic signed [15:0] product_q [4];
  logic signed [17:0] sum_q;
  logic signed [23:0] accumulator_q;

  // Column clock
  cieza_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (column_clock)
  );

  // Copy operands next to the multipliers
  always_ff @(posedge column_clock) begin
    weight_q <= weights;
    activation_q <= activations;
    first_s3_q <= first;
  end

  // Multiply four channels
  always_ff @(posedge column_clock) begin
    for (int j = 0; j < 4; j++) begin
      product_q[j] <= $signed(weight_q[8 * j +: 8]) * $signed(activation_q[8 * j +: 8]);
    end
    first_s4_q <= first_s3_q;
  end

  // Add the four products
  always_ff @(posedge column_clock) begin
    sum_q <= 18'(product_q[0]) + 18'(product_q[1]) + 18'(product_q[2]) + 18'(product_q[3]);
    first_s5_q <= first_s4_q;
  end

  // Accumulate, restarting at the group's first step
  always_ff @(posedge column_clock) begin
    accumulator_q <= (first_s5_q ? 24'sd0 : accumulator_q) + 24'(sum_q);
  end

  assign accumulator = accumulator_q;

endmodule
