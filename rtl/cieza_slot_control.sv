// Frame slot control

module cieza_slot_control (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         mid_load,
  input  logic [383:0] mid_pixel,
  input  logic [6:0]   mid_index,
  input  logic [1:0]   mid_slot,
  output logic [127:0] slot_word0,
  output logic [127:0] slot_word1,
  output logic [127:0] slot_word2,
  output logic [2:0]   entry_load,
  output logic [2:0]   slot_write,
  output logic         slot_write_bank,
  output logic [7:0]   slot_write_address,
  output logic         slot_read,
  output logic         slot_read_bank,
  output logic [7:0]   slot_read_address
);

  logic [5:1]   phase_q;
  logic [2:0]   load_slot;
  logic [2:0]   write_slot_q;
  logic         write_later;
  logic         word2;
  logic [7:0]   bank_a_address;
  logic [7:0]   bank_b_address;
  logic [127:0] write_data;

  // Count cycles after the load
  always_ff @(posedge clk) begin
    if (core_reset)
      phase_q <= '0;
    else
      phase_q <= {phase_q[4:1], mid_load};
  end

  // Hold the slot being written
  assign load_slot[0] = (mid_slot == 2'd0);
  assign load_slot[1] = (mid_slot == 2'd1);
  assign load_slot[2] = (mid_slot == 2'd2);

  always_ff @(posedge clk) begin
    if (core_reset)
      write_slot_q <= '0;
    else if (mid_load)
      write_slot_q <= load_slot;
  end

  // Write words 0, 1, 2 in cycles 0, 1, 2
  assign write_later = phase_q[1] | phase_q[2];
  assign slot_write = ({3{mid_load}} & load_slot) | ({3{write_later}} & write_slot_q);
  assign slot_write_bank = phase_q[1];

  always_comb begin
    if (phase_q[1])
      write_data = mid_pixel[255:128];
    else if (phase_q[2])
      write_data = mid_pixel[383:256];
    else
      write_data = mid_pixel[127:0];
  end

  // Read each word a cycle after its write
  assign slot_read = |phase_q[3:1];
  assign slot_read_bank = phase_q[2];

  // Address the pixel's words
  assign word2 = phase_q[2] | phase_q[3];
  assign bank_a_address = {mid_index, word2};
  assign bank_b_address = {1'b0, mid_index};
  assign slot_write_address = slot_write_bank ? bank_b_address : bank_a_address;
  assign slot_read_address = slot_read_bank ? bank_b_address : bank_a_address;

  // Load entry words in cycles 3, 4, 5
  assign entry_load = phase_q[5:3];

  // Slots
  cieza_slot_bank_pair u_slot0 (
    .clk            (clk),
    .core_reset     (core_reset),
    .write          (slot_write[0]),
    .write_bank     (slot_write_bank),
    .read           (slot_read),
    .read_bank      (slot_read_bank),
    .bank_a_address (bank_a_address),
    .bank_b_address (bank_b_address),
    .write_data     (write_data),
    .read_word      (slot_word0)
  );

  cieza_slot_bank_pair u_slot1 (
    .clk            (clk),
    .core_reset     (core_reset),
    .write          (slot_write[1]),
    .write_bank     (slot_write_bank),
    .read           (slot_read),
    .read_bank      (slot_read_bank),
    .bank_a_address (bank_a_address),
    .bank_b_address (bank_b_address),
    .write_data     (write_data),
    .read_word      (slot_word1)
  );

  cieza_slot_bank_pair u_slot2 (
    .clk            (clk),
    .core_reset     (core_reset),
    .write          (slot_write[2]),
    .write_bank     (slot_write_bank),
    .read           (slot_read),
    .read_bank      (slot_read_bank),
    .bank_a_address (bank_a_address),
    .bank_b_address (bank_b_address),
    .write_data     (write_data),
    .read_word      (slot_word2)
  );

endmodule
