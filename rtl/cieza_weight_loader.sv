// Weight loader

module cieza_weight_loader (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         wgt_valid,
  output logic         wgt_ready_q,
  input  logic [255:0] wgt_data,
  input  logic         wgt_last,
  input  logic         wgt_dest,
  input  logic         weight_open,
  input  logic         weight_open_next,
  input  logic         layer_start,
  output logic         sp_loaded,
  output logic         tp_loaded,
  output logic         load_in_progress,
  output logic         sp_wgt_write,
  output logic [7:0]   sp_wgt_address,
  output logic [255:0] sp_wgt_data,
  output logic         tp_wgt_write,
  output logic [7:0]   tp_wgt_address,
  output logic [127:0] tp_wgt_data
);

  logic         beat_valid;
  logic [257:0] beat;
  logic         beat_last;
  logic         beat_dest;
  logic         write;
  logic         destination;
  logic         in_load_q;
  logic         destination_q;
  logic [7:0]   address_q;
  logic         sp_loaded_q;
  logic         tp_loaded_q;

  // Weight skid
  // The ready for the next cycle follows the sequencer's next state, so the
  // port closes in the first cycle of a layer.
  cieza_stream_skid #(
    .WIDTH (258)
  ) u_wgt_skid (
    .clk       (clk),
    .rst       (core_reset),
    .in_allow  (weight_open_next),
    .in_valid  (wgt_valid),
    .in_ready  (wgt_ready_q),
    .in_data   ({wgt_dest, wgt_last, wgt_data}),
    .out_valid (beat_valid),
    .out_ready (weight_open),
    .out_data  (beat)
  );

  assign beat_dest = beat[257];
  assign beat_last = beat[256];

  // Write only between layers and never in reset
  assign write = beat_valid & weight_open & ~core_reset;

  // Take the destination from the load's first beat
  assign destination = in_load_q ? destination_q : beat_dest;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_load_q <= 1'b0;
      destination_q <= 1'b0;
    end else if (write) begin
      in_load_q <= ~beat_last;
      destination_q <= destination;
    end
  end

  // Count words from zero in every load
  always_ff @(posedge clk) begin
    if (core_reset)
      address_q <= '0;
    else if (write)
      address_q <= beat_last ? 8'd0 : address_q + 8'd1;
  end

  // Mark a memory loaded at its load's last beat
  always_ff @(posedge clk) begin
    if (core_reset | layer_start)
      sp_loaded_q <= 1'b0;
    else if (write & beat_last & ~destination)
      sp_loaded_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (core_reset | layer_start)
      tp_loaded_q <= 1'b0;
    else if (write & beat_last & destination)
      tp_loaded_q <= 1'b1;
  end

  assign sp_loaded = sp_loaded_q;
  assign tp_loaded = tp_loaded_q;

  // Count a beat still in the skid as part of a load
  assign load_in_progress = in_load_q | beat_valid;

  // Memory write ports
  assign sp_wgt_write = write & ~destination;
  assign sp_wgt_address = address_q;
  assign sp_wgt_data = beat[255:0];
  assign tp_wgt_write = write & destination;
  assign tp_wgt_address = address_q;
  assign tp_wgt_data = beat[127:0];

endmodule
