// Slot read crossbar

module cieza_read_crossbar (
  input  logic         clk,
  input  logic         mid_load,
  input  logic [1:0]   mid_slot,
  input  logic [2:0]   mid_taps,
  input  logic [127:0] slot_word0,
  input  logic [127:0] slot_word1,
  input  logic [127:0] slot_word2,
  output logic [127:0] tap_word0,
  output logic [127:0] tap_word1,
  output logic [127:0] tap_word2
);

  logic [2:0]   select_q [3];
  logic [127:0] slot_word [3];
  logic [127:0] tap_word [3];

  assign slot_word[0] = slot_word0;
  assign slot_word[1] = slot_word1;
  assign slot_word[2] = slot_word2;

  // Pick slot (mid_slot - t) mod 3 for tap t
  // The selects are registered at the load so that the crossbar at the corner
  // is driven from local flops and keeps the pixel's slot through cycle 5.
  always_ff @(posedge clk) begin
    if (mid_load) begin
      for (int t = 0; t < 3; t++) begin
        for (int s = 0; s < 3; s++) begin
          select_q[t][s] <= mid_taps[t] & (mid_slot == 2'((s + t) % 3));
        end
      end
    end
  end

  // Merge the selected slots
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      tap_word[t] = '0;
      for (int s = 0; s < 3; s++) begin
        tap_word[t] = tap_word[t] | ({128{select_q[t][s]}} & slot_word[s]);
      end
    end
  end

  assign tap_word0 = tap_word[0];
  assign tap_word1 = tap_word[1];
  assign tap_word2 = tap_word[2];

endmodule
