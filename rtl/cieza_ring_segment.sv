// Register ring segment

module cieza_ring_segment (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_capture,
  input  logic        ring_in,
  output logic        ring_out,
  output logic [72:0] held_settings,
  output logic        request,
  input  logic        ack,
  input  logic        pending_full,
  input  logic        layer_running,
  input  logic        framing_error
);

  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  logic        ring_reset;
  logic        ack_sync;
  logic        pending_full_sync;
  logic        layer_running_sync;
  logic        framing_error_sync;
  logic        saturation;
  logic [2:0]  settle_count;
  logic        settling;
  logic        commit_open;
  logic        update_accept;
  logic [4:0]  status;
  logic [77:0] segment;

  // Synchronize the ring reset
  cieza_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .raw_reset_n (ring_rst_n),
    .reset       (ring_reset)
  );

  // Synchronize the acknowledge
  cieza_sync u_ack_sync (
    .clk      (ring_clk),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  // Synchronize the core status
  cieza_sync u_pending_full_sync (
    .clk      (ring_clk),
    .async_in (pending_full),
    .sync_out (pending_full_sync)
  );

  cieza_sync u_layer_running_sync (
    .clk      (ring_clk),
    .async_in (layer_running),
    .sync_out (layer_running_sync)
  );

  cieza_sync u_framing_error_sync (
    .clk      (ring_clk),
    .async_in (framing_error),
    .sync_out (framing_error_sync)
  );

  // Tie off the saturation bit
  cieza_tie_low u_saturation_tie (
    .low (saturation)
  );

  // Count the settle time after reset
  // A request dropped by the reset can still be in the core's synchronizer,
  // and its acknowledge is not seen here yet. Updates stay refused meanwhile,
  // so the held settings cannot change under the core's copy.
  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      settle_count <= SETTLE_CYCLES;
    else if (settling)
      settle_count <= settle_count - 3'd1;
  end

  assign settling = (settle_count != 3'd0);

  // Judge the update
  assign commit_open = request | ack_sync | settling;
  assign update_accept = ring_update & ~commit_open & ~ring_reset;

  // Copy the settings field
  // The held settings have no reset, because the core may still be copying
  // them when a ring reset arrives.
  always_ff @(posedge ring_clk) begin
    if (update_accept)
      held_settings <= segment[72:0];
  end

  // Raise the request, drop it on the acknowledge
  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      request <= 1'b0;
    else if (update_accept)
      request <= 1'b1;
    else if (ack_sync)
      request <= 1'b0;
  end

  // Gather the status
  assign status = {saturation, framing_error_sync, layer_running_sync, pending_full_sync, commit_open};

  // Capture or shift the segment
  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      segment <= '0;
    else if (ring_capture)
      segment <= {status, held_settings};
    else if (ring_shift)
      segment <= {ring_in, segment[77:1]};
  end

  // Drive the serial output
  assign ring_out = segment[0] & ~ring_reset;

endmodule
