// Spatial array

module cieza_spatial_array #(
  parameter int SPATIAL_COLUMNS = 8
) (
  input  logic                            clk,
  input  logic                            core_reset,
  input  logic                            clock_enable,
  input  logic                            spatial_enable,
  input  logic                            test_enable,
  input  logic                            s0_valid,
  input  logic [1:0]                      s0_quarter,
  input  logic                            s0_pixel_end,
  input  logic [1:0]                      s1_quarter,
  input  logic                            s1_first,
  input  logic [31:0]                     s2_slice,
  input  logic                            weight_write,
  input  logic [7:0]                      weight_write_address,
  input  logic [255:0]                    weight_write_data,
  output logic [24*SPATIAL_COLUMNS-1:0]   accumulators
);

  localparam bit PACKED = (SPATIAL_COLUMNS != 8);

  logic                            weight_read;
  logic                            memory_enable;
  logic                            memory_clock_enable;
  logic                            memory_clock;
  logic                            register_clock;
  logic [7:0]                      address_q;
  logic [7:0]                      memory_address;
  logic [255:0]                    read_word;
  logic [255:0]                    pin_word_q;
  logic                            first_s2_q;
  logic [32*SPATIAL_COLUMNS-1:0]   column_weights;

  // Read a word every step, or three in four steps when packed
  assign weight_read = s0_valid & (!PACKED | (s0_quarter != 2'd3));

  // Weight register clock
  cieza_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (register_clock)
  );

  // Step the read address, wrapping at the pixel end
  always_ff @(posedge register_clock) begin
    if (core_reset)
      address_q <= '0;
    else if (s0_valid)
      address_q <= s0_pixel_end ? 8'd0 : address_q + 8'(weight_read);
  end

  // Weight memory
  // Its clock stops with the stall, so a held read keeps its word at the pins.
  assign memory_enable = weight_read | weight_write;
  assign memory_clock_enable = (weight_read & spatial_enable) | weight_write;
  assign memory_address = weight_write ? weight_write_address : address_q;

  cieza_clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (memory_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (memory_clock)
  );

  cieza_sram_256x256 u_sp_wgt (
    .clk        (memory_clock),
    .enable     (memory_enable),
    .write      (weight_write),
    .address    (memory_address),
    .write_data (weight_write_data),
    .read_data  (read_word)
  );

  // Register the word at the memory pins
  always_ff @(posedge register_clock) begin
    pin_word_q <= read_word;
    first_s2_q <= s1_first;
  end

  // Hand each column its four weights
  if (PACKED) begin : gen_packed
    logic [1:0]   quarter_s2_q;
    logic [191:0] realign_q;
    logic [447:0] word_pair;
    logic [1:0]   pair_offset;

    // Keep the last 24 bytes of the previous word
    always_ff @(posedge register_clock) begin
      quarter_s2_q <= s1_quarter;
      realign_q <= pin_word_q[255:64];
    end

    // Start the step's 24 bytes at byte 24, 16, 8 or 0 of the pair
    assign word_pair = {pin_word_q, realign_q};
    assign pair_offset = 2'd3 - quarter_s2_q;
    assign column_weights = word_pair[{1'b0, pair_offset, 6'd0} +: 32 * SPATIAL_COLUMNS];
  end else begin : gen_aligned
    assign column_weights = pin_word_q[32 * SPATIAL_COLUMNS - 1:0];
  end

  // Columns
  for (genvar c = 0; c < SPATIAL_COLUMNS; c++) begin : gen_column
    cieza_spatial_column u_column (
      .clk          (clk),
      .clock_enable (spatial_enable),
      .test_enable  (test_enable),
      .weights      (column_weights[32 * c +: 32]),
      .activations  (s2_slice),
      .first        (first_s2_q),
      .accumulator  (accumulators[24 * c +: 24])
    );
  end

endmodule
