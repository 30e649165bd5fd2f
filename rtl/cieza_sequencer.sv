// Layer sequencer

module cieza_sequencer #(
  parameter int SPATIAL_COLUMNS = 8
) (
  input  logic        clk,
  input  logic        core_reset,
  input  logic [72:0] pending_settings,
  input  logic        pending_full,
  output logic        apply,
  input  logic        sp_loaded,
  input  logic        tp_loaded,
  input  logic        load_in_progress,
  output logic        layer_start,
  output logic        weight_open,
  output logic        weight_open_next,
  input  logic        window_busy,
  input  logic        requant_busy,
  input  logic        load_next_q,
  input  logic        credit_return,
  input  logic        temporal_idle,
  output logic        credit_available_q,
  output logic        stall,
  output logic        spatial_enable,
  output logic        spatial_clock_enable,
  output logic        mid_load,
  output logic        layer_running,
  output logic [2:0]  last_group,
  output logic [2:0]  mid_groups,
  output logic [1:0]  out_groups,
  output logic [7:0]  tile_frames,
  output logic [15:0] layer_tiles,
  output logic [15:0] sp_mult,
  output logic [4:0]  sp_shift,
  output logic [15:0] tp_mult,
  output logic [4:0]  tp_shift
);

  typedef enum logic [1:0] {
    IDLE    = 2'b00,
    WEIGHTS = 2'b01,
    RUN     = 2'b10,
    DRAIN   = 2'b11
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic [72:0] settings_q;
  logic        keep_sp_weights;
  logic        keep_tp_weights;
  logic        weights_ready;
  logic        layer_start_q;
  logic        spatial_active_q;
  logic        mid_load_q;

  // Running settings
  always_ff @(posedge clk) begin
    if (core_reset)
      settings_q <= '0;
    else if (apply)
      settings_q <= pending_settings;
  end

  assign mid_groups = settings_q[2:0];
  assign out_groups = settings_q[4:3];
  assign tile_frames = settings_q[12:5];
  assign layer_tiles = settings_q[28:13];
  assign sp_mult = settings_q[44:29];
  assign sp_shift = settings_q[49:45];
  assign tp_mult = settings_q[65:50];
  assign tp_shift = settings_q[70:66];
  assign keep_sp_weights = settings_q[71];
  assign keep_tp_weights = settings_q[72];

  // Count spatial groups
  assign last_group = 3'((8 * 32'(mid_groups) + SPATIAL_COLUMNS - 1) / SPATIAL_COLUMNS - 1);

  // Apply pending settings only from idle
  // A commit copied while the layer waits for its weights must wait for the
  // next layer, or it would replace the settings the waiting layer runs with.
  assign apply = pending_full & (state_q == IDLE);

  // Layer state
  assign weights_ready = (keep_sp_weights | sp_loaded) & (keep_tp_weights | tp_loaded) & ~load_in_progress;

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (pending_full)
          state_next = WEIGHTS;
      end
      WEIGHTS: begin
        if (weights_ready)
          state_next = RUN;
      end
      RUN: begin
        if (!layer_start_q && !window_busy && !requant_busy)
          state_next = DRAIN;
      end
      DRAIN: begin
        if (credit_available_q && temporal_idle)
          state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      state_q <= IDLE;
    else
      state_q <= state_next;
  end

  // Mark the first cycle of a layer
  // The walk still shows the previous layer's end in this cycle, so the
  // drain check waits for the next one.
  always_ff @(posedge clk) begin
    if (core_reset)
      layer_start_q <= 1'b0;
    else
      layer_start_q <= (state_q == WEIGHTS) & (state_next == RUN);
  end

  assign layer_start = layer_start_q;
  assign layer_running = state_q[1];
  assign weight_open = ~state_q[1];
  assign weight_open_next = ~state_next[1];

  // Run the spatial clocks through the layer
  always_ff @(posedge clk) begin
    if (core_reset)
      spatial_active_q <= 1'b0;
    else
      spatial_active_q <= (state_next == RUN);
  end

  // Stall the spatial array in the cycle of a load without credit
  // Both terms are flops and the stall drives only clock-gate enables,
  // because no register in the spatial pipeline could absorb a late one.
  assign stall = load_next_q & ~credit_available_q;
  assign spatial_enable = spatial_active_q & ~stall;

  // Open the spatial gates in reset
  // The walk and requantizer controls sit behind these gates, and their
  // synchronous reset needs a clock edge.
  assign spatial_clock_enable = spatial_enable | core_reset;

  // Take the credit at the load, return it at the move
  always_ff @(posedge clk) begin
    if (core_reset)
      credit_available_q <= 1'b1;
    else if (credit_return)
      credit_available_q <= 1'b1;
    else if (load_next_q & spatial_active_q)
      credit_available_q <= 1'b0;
  end

  // Announce the loaded pixel
  always_ff @(posedge clk) begin
    if (core_reset)
      mid_load_q <= 1'b0;
    else
      mid_load_q <= load_next_q & spatial_active_q & credit_available_q;
  end

  assign mid_load = mid_load_q;

endmodule
