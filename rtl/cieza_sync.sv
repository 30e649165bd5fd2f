// Two-flop synchronizer

module cieza_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic first_stage;
  logic second_stage;

  // Sample the foreign level
  always_ff @(posedge clk) begin
    first_stage <= async_in;
  end

  // Resolve metastability
  always_ff @(posedge clk) begin
    second_stage <= first_stage;
  end

  assign sync_out = second_stage;

endmodule
