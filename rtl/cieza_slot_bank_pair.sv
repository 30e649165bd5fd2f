// Frame slot bank pair

module cieza_slot_bank_pair (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         write,
  input  logic         write_bank,
  input  logic         read,
  input  logic         read_bank,
  input  logic [7:0]   bank_a_address,
  input  logic [7:0]   bank_b_address,
  input  logic [127:0] write_data,
  output logic [127:0] read_word
);

  logic         bank_a_write;
  logic         bank_b_write;
  logic         bank_a_enable;
  logic         bank_b_enable;
  logic [127:0] bank_a_data;
  logic [127:0] bank_b_data;
  logic         capture_q;
  logic         select_b_q;

  // Decode bank operations
  // A write and a read of one bank in one cycle do the write, since the write
  // pin follows the write request alone and both share the bank's address.
  assign bank_a_write = write & ~write_bank;
  assign bank_b_write = write & write_bank;
  assign bank_a_enable = bank_a_write | (read & ~read_bank);
  assign bank_b_enable = bank_b_write | (read & read_bank);

  // Banks
  cieza_sram_256x128 u_bank_a (
    .clk        (clk),
    .enable     (bank_a_enable),
    .write      (bank_a_write),
    .address    (bank_a_address),
    .write_data (write_data),
    .read_data  (bank_a_data)
  );

  cieza_sram_256x128 u_bank_b (
    .clk        (clk),
    .enable     (bank_b_enable),
    .write      (bank_b_write),
    .address    (bank_b_address),
    .write_data (write_data),
    .read_data  (bank_b_data)
  );

  // Remember last cycle's read
  always_ff @(posedge clk) begin
    if (core_reset)
      capture_q <= 1'b0;
    else
      capture_q <= read;
  end

  always_ff @(posedge clk) begin
    select_b_q <= read_bank;
  end

  // Register the selected bank word
  always_ff @(posedge clk) begin
    if (capture_q)
      read_word <= select_b_q ? bank_b_data : bank_a_data;
  end

endmodule
