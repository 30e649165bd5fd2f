// Settings crossing, core side

module cieza_settings_sync (
  input  logic        clk,
  input  logic        core_reset,
  input  logic [72:0] held_settings,
  input  logic        request,
  output logic        ack,
  output logic [72:0] pending_settings,
  output logic        pending_full,
  input  logic        apply
);

  logic request_sync;
  logic take;

  // Synchronize the request
  cieza_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Take a new request into an empty register
  assign take = request_sync & ~ack & ~pending_full & ~core_reset;

  // Copy the held settings
  always_ff @(posedge clk) begin
    if (take)
      pending_settings <= held_settings;
  end

  // Acknowledge until the request drops
  always_ff @(posedge clk) begin
    if (core_reset)
      ack <= 1'b0;
    else if (take)
      ack <= 1'b1;
    else if (!request_sync)
      ack <= 1'b0;
  end

  // Mark the register full until applied
  always_ff @(posedge clk) begin
    if (core_reset)
      pending_full <= 1'b0;
    else if (take)
      pending_full <= 1'b1;
    else if (apply)
      pending_full <= 1'b0;
  end

endmodule
