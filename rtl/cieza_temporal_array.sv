// Temporal array

module cieza_temporal_array (
  input  logic         clk,
  input  logic         core_reset,
  input  logic [127:0] tap_word0,
  input  logic [127:0] tap_word1,
  input  logic [127:0] tap_word2,
  input  logic [2:0]   entry_load,
  input  logic         mid_last,
  input  logic [2:0]   mid_groups,
  input  logic [1:0]   out_groups,
  input  logic         tp_wgt_write,
  input  logic [7:0]   tp_wgt_address,
  input  logic [127:0] tp_wgt_data,
  input  logic         out_valid,
  input  logic         out_ready,
  input  logic         requant_idle,
  output logic         entry_full,
  output logic         credit_return,
  output logic         temporal_idle,
  output logic         round_valid,
  output logic         round_last,
  output logic [95:0]  round_result
);

  logic [2:0][127:0]  entry_q [3];
  logic               entry_full_q;
  logic [11:0][31:0]  working_q [3];
  logic               working_last_q;

  logic               busy_q;
  logic [11:0]        quad_q;
  logic [1:0]         tap_q;
  logic [1:0]         round_q;
  logic [7:0]         weight_address_q;
  logic [11:0]        last_quad;
  logic               quad_end;
  logic               tap_end;
  logic               round_end;
  logic               pixel_end;
  logic               move;
  logic [1:0]         outstanding_q;
  logic               beat_taken;

  logic [4:1]         stage_valid_q;
  logic [4:1]         stage_first_q;
  logic [4:1]         stage_round_end_q;
  logic [4:1]         stage_last_q;
  logic               round_valid_q;
  logic               round_last_q;

  logic               weight_enable;
  logic [7:0]         weight_memory_address;
  logic [127:0]       weight_read_data;
  logic [127:0]       weight_q;
  logic [31:0]        slice [3];
  logic [31:0]        slice_q [3];
  logic [1:0]         operand_tap_q;
  logic [31:0]        operand_q;
  logic signed [15:0] product_q [4][4];
  logic signed [17:0] sum_q [4];
  logic signed [23:0] accumulator_q [4];

  // Fill the entry word by word
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (entry_load[k]) begin
        entry_q[0][k] <= tap_word0;
        entry_q[1][k] <= tap_word1;
        entry_q[2][k] <= tap_word2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      entry_full_q <= 1'b0;
    else if (entry_load[2])
      entry_full_q <= 1'b1;
    else if (move)
      entry_full_q <= 1'b0;
  end

  assign entry_full = entry_full_q;

  // Find the end of each loop
  // The quad counter is one-hot so that it drives the operand mux directly.
  // Reserved group counts end like six groups, so a pixel always finishes.
  always_comb begin
    case (mid_groups)
      3'd1: last_quad = 12'h002;
      3'd2: last_quad = 12'h008;
      3'd3: last_quad = 12'h020;
      3'd4: last_quad = 12'h080;
      3'd5: last_quad = 12'h200;
      default: last_quad = 12'h800;
    endcase
  end

  assign quad_end = |(quad_q & last_quad);
  assign tap_end = (tap_q == 2'd2);
  assign round_end = quad_end & tap_end;
  assign pixel_end = round_end & (round_q == out_groups);

  // Move the entry into the working register
  // The move waits until the pixel's result has room ahead of it, counting
  // the pixels in flight and the beats in the output skid, so a finished beat
  // is never refused.
  assign move = entry_full_q & (~busy_q | pixel_end) & ~outstanding_q[1];
  assign credit_return = move;

  always_ff @(posedge clk) begin
    if (move) begin
      working_q[0] <= entry_q[0];
      working_q[1] <= entry_q[1];
      working_q[2] <= entry_q[2];
      working_last_q <= mid_last;
    end
  end

  // Count pixels between move and output port
  assign beat_taken = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (core_reset)
      outstanding_q <= '0;
    else if (move & ~beat_taken)
      outstanding_q <= outstanding_q + 2'd1;
    else if (beat_taken & ~move)
      outstanding_q <= outstanding_q - 2'd1;
  end

  // Step through rounds, taps and channel quads
  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy_q <= 1'b0;
      quad_q <= 12'd1;
      tap_q <= '0;
      round_q <= '0;
      weight_address_q <= '0;
    end else if (move) begin
      busy_q <= 1'b1;
      quad_q <= 12'd1;
      tap_q <= '0;
      round_q <= '0;
      weight_address_q <= '0;
    end else if (busy_q) begin
      busy_q <= ~pixel_end;
      quad_q <= quad_end ? 12'd1 : {quad_q[10:0], 1'b0};
      if (quad_end)
        tap_q <= tap_end ? 2'd0 : tap_q + 2'd1;
      if (round_end)
        round_q <= round_q + 2'd1;
      weight_address_q <= weight_address_q + 8'd1;
    end
  end

  // Carry operand tags down the pipeline
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid_q <= '0;
      stage_first_q <= '0;
      stage_round_end_q <= '0;
      round_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= {stage_valid_q[3:1], busy_q};
      stage_first_q <= {stage_first_q[3:1], quad_q[0] & (tap_q == 2'd0)};
      stage_round_end_q <= {stage_round_end_q[3:1], round_end};
      round_valid_q <= stage_valid_q[4] & stage_round_end_q[4];
    end
  end

  always_ff @(posedge clk) begin
    stage_last_q <= {stage_last_q[3:1], working_last_q};
    round_last_q <= stage_last_q[4];
  end

  // Weight memory
  // The loader writes only while no layer runs, so its write never meets a read.
  assign weight_enable = tp_wgt_write | busy_q;
  assign weight_memory_address = tp_wgt_write ? tp_wgt_address : weight_address_q;

  cieza_sram_256x128 u_tp_wgt (
    .clk        (clk),
    .enable     (weight_enable),
    .write      (tp_wgt_write),
    .address    (weight_memory_address),
    .write_data (tp_wgt_data),
    .read_data  (weight_read_data)
  );

  always_ff @(posedge clk) begin
    if (stage_valid_q[1])
      weight_q <= weight_read_data;
  end

  // Select the quad of every tap
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      slice[t] = '0;
      for (int i = 0; i < 12; i++) begin
        slice[t] = slice[t] | ({32{quad_q[i]}} & working_q[t][i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy_q) begin
      for (int t = 0; t < 3; t++) begin
        slice_q[t] <= slice[t];
      end
      operand_tap_q <= tap_q;
    end
  end

  // Select the tap
  always_ff @(posedge clk) begin
    if (stage_valid_q[1])
      operand_q <= slice_q[operand_tap_q];
  end

  // Multiply four channels in every lane
  always_ff @(posedge clk) begin
    if (stage_valid_q[2]) begin
      for (int l = 0; l < 4; l++) begin
        for (int j = 0; j < 4; j++) begin
          product_q[l][j] <= $signed(operand_q[8 * j +: 8]) * $signed(weight_q[8 * (4 * l + j) +: 8]);
        end
      end
    end
  end

  // Add the four products
  always_ff @(posedge clk) begin
    if (stage_valid_q[3]) begin
      for (int l = 0; l < 4; l++) begin
        sum_q[l] <= 18'(product_q[l][0]) + 18'(product_q[l][1]) + 18'(product_q[l][2]) + 18'(product_q[l][3]);
      end
    end
  end

  // Accumulate, restarting on a round's first quad
  always_ff @(posedge clk) begin
    if (stage_valid_q[4]) begin
      for (int l = 0; l < 4; l++) begin
        if (stage_first_q[4])
          accumulator_q[l] <= 24'(sum_q[l]);
        else
          accumulator_q[l] <= accumulator_q[l] + 24'(sum_q[l]);
      end
    end
  end

  // Hand each round to the requantizer
  assign round_valid = round_valid_q;
  assign round_last = round_last_q;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      round_result[24 * l +: 24] = accumulator_q[l];
    end
  end

  // Report idle
  assign temporal_idle = ~entry_full_q & ~busy_q & ~|stage_valid_q & ~round_valid_q & requant_idle;

endmodule
