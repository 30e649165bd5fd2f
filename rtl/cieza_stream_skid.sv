// Stream skid buffer

module cieza_stream_skid #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_allow,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             in_ready_q;
  logic             main_valid_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] main_data_q;
  logic [WIDTH-1:0] spare_data_q;
  logic             take;
  logic             main_free;
  logic             spare_valid_next;

  // Take a beat on a handshake
  assign take = in_valid & in_ready_q;

  // Free the main register when it is empty or read
  assign main_free = ~main_valid_q | out_ready;

  // Park a beat while the main register is held
  assign spare_valid_next = ~main_free & (spare_valid_q | take);

  always_ff @(posedge clk) begin
    if (rst)
      spare_valid_q <= 1'b0;
    else
      spare_valid_q <= spare_valid_next;
  end

  always_ff @(posedge clk) begin
    if (take & ~main_free)
      spare_data_q <= in_data;
  end

  // Refill the main register
  always_ff @(posedge clk) begin
    if (rst)
      main_valid_q <= 1'b0;
    else if (main_free)
      main_valid_q <= spare_valid_q | take;
  end

  always_ff @(posedge clk) begin
    if (main_free & spare_valid_q)
      main_data_q <= spare_data_q;
    else if (main_free & take)
      main_data_q <= in_data;
  end

  // Offer room for the next cycle
  always_ff @(posedge clk) begin
    if (rst)
      in_ready_q <= 1'b1;
    else
      in_ready_q <= in_allow & ~spare_valid_next;
  end

  assign in_ready = in_ready_q;
  assign out_valid = main_valid_q;
  assign out_data = main_data_q;

endmodule
