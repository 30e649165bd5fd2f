// Reset synchronizer

module cieza_reset_sync (
  input  logic clk,
  input  logic raw_reset_n,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Sample the raw reset
  always_ff @(posedge clk) begin
    first_stage <= raw_reset_n;
  end

  // Resolve metastability
  always_ff @(posedge clk) begin
    second_stage <= first_stage;
  end

  // Invert to active high
  assign reset = ~second_stage;

endmodule
