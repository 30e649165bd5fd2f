// Input reader

module cieza_input_reader (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         test_enable,
  input  logic         act_valid,
  output logic         act_ready_q,
  input  logic [127:0] act_data,
  input  logic         act_last,
  input  logic         spatial_enable,
  input  logic         read_strobe,
  input  logic         read_select,
  input  logic [7:0]   read_address,
  input  logic [1:0]   buffer_release,
  output logic [1:0]   buffer_full,
  output logic [127:0] buffer_data0,
  output logic [127:0] buffer_data1,
  output logic         framing_error
);

  localparam logic [7:0] LAST_BEAT = 8'd179;

  logic         beat_valid;
  logic [128:0] beat;
  logic         fill_select_q;
  logic [7:0]   beat_count_q;
  logic [1:0]   filled_q;
  logic         framing_error_q;
  logic         filling;
  logic         write;
  logic         last_beat;
  logic [1:0]   buffer_write;
  logic [1:0]   buffer_read;
  logic [1:0]   buffer_enable;
  logic [1:0]   buffer_clock_enable;
  logic [1:0]   buffer_clock;
  logic [7:0]   buffer_address0;
  logic [7:0]   buffer_address1;

  // Activation skid
  cieza_stream_skid #(
    .WIDTH (129)
  ) u_act_skid (
    .clk       (clk),
    .rst       (core_reset),
    .in_allow  (1'b1),
    .in_valid  (act_valid),
    .in_ready  (act_ready_q),
    .in_data   ({act_last, act_data}),
    .out_valid (beat_valid),
    .out_ready (filling),
    .out_data  (beat)
  );

  // Fill the buffer that the window has released
  // A buffer is full while its fill toggle differs from the window's
  // release toggle, so neither side writes the other's flag.
  assign buffer_full = filled_q ^ buffer_release;
  assign filling = ~buffer_full[fill_select_q];
  assign write = beat_valid & filling;
  assign last_beat = (beat_count_q == LAST_BEAT);

  // Count beats of the frame
  always_ff @(posedge clk) begin
    if (core_reset)
      beat_count_q <= '0;
    else if (write)
      beat_count_q <= last_beat ? 8'd0 : beat_count_q + 8'd1;
  end

  // Hand the full buffer over
  always_ff @(posedge clk) begin
    if (core_reset) begin
      filled_q <= '0;
      fill_select_q <= 1'b0;
    end else if (write & last_beat) begin
      filled_q[fill_select_q] <= ~filled_q[fill_select_q];
      fill_select_q <= ~fill_select_q;
    end
  end

  // Flag a misplaced last
  always_ff @(posedge clk) begin
    if (core_reset)
      framing_error_q <= 1'b0;
    else if (write & (beat[128] != last_beat))
      framing_error_q <= 1'b1;
  end

  assign framing_error = framing_error_q;

  // Decode buffer accesses
  assign buffer_write[0] = write & ~fill_select_q;
  assign buffer_write[1] = write & fill_select_q;
  assign buffer_read[0] = read_strobe & ~read_select;
  assign buffer_read[1] = read_strobe & read_select;
  assign buffer_enable = buffer_write | buffer_read;
  assign buffer_clock_enable = buffer_write | (buffer_read & {2{spatial_enable}});
  assign buffer_address0 = buffer_write[0] ? beat_count_q : read_address;
  assign buffer_address1 = buffer_write[1] ? beat_count_q : read_address;

  // Buffer 0
  cieza_clock_gate u_buffer0_gate (
    .clk         (clk),
    .enable      (buffer_clock_enable[0]),
    .test_enable (test_enable),
    .gated_clk   (buffer_clock[0])
  );

  cieza_sram_256x128 u_in_buf0 (
    .clk        (buffer_clock[0]),
    .enable     (buffer_enable[0]),
    .write      (buffer_write[0]),
    .address    (buffer_address0),
    .write_data (beat[127:0]),
    .read_data  (buffer_data0)
  );

  // Buffer 1
  cieza_clock_gate u_buffer1_gate (
    .clk         (clk),
    .enable      (buffer_clock_enable[1]),
    .test_enable (test_enable),
    .gated_clk   (buffer_clock[1])
  );

  cieza_sram_256x128 u_in_buf1 (
    .clk        (buffer_clock[1]),
    .enable     (buffer_enable[1]),
    .write      (buffer_write[1]),
    .address    (buffer_address1),
    .write_data (beat[127:0]),
    .read_data  (buffer_data1)
  );

endmodule
