// Cieza-CE scan shift test

`timescale 1ns / 1ps

module cieza_ce_scan_tb;

  localparam int CHAINS = 9;
  localparam int CORE_CHAINS = 8;
  localparam int MAX_LENGTH = 8192;
  localparam int EXTRA_BITS = 200;
  localparam real SHIFT_PERIOD = 10.0;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         act_valid = 1'b0;
  wire          act_ready;
  logic [127:0] act_data = '0;
  logic         act_last = 1'b0;
  logic         wgt_valid = 1'b0;
  wire          wgt_ready;
  logic [255:0] wgt_data = '0;
  logic         wgt_last = 1'b0;
  logic         wgt_dest = 1'b0;
  wire          out_valid;
  logic         out_ready = 1'b0;
  wire  [127:0] out_data;
  wire          out_last;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         ring_shift = 1'b0;
  logic         ring_update = 1'b0;
  logic         ring_capture = 1'b0;
  logic         ring_in = 1'b0;
  wire          ring_out;
  logic         scan_en = 1'b1;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

  cieza_ce dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .act_valid    (act_valid),
    .act_ready    (act_ready),
    .act_data     (act_data),
    .act_last     (act_last),
    .wgt_valid    (wgt_valid),
    .wgt_ready    (wgt_ready),
    .wgt_data     (wgt_data),
    .wgt_last     (wgt_last),
    .wgt_dest     (wgt_dest),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_last     (out_last),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Chain shapes from the netlist
  int length [CHAINS];
  bit inverting [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int errors = 0;

  // Patterns, one bit a shift
  bit pattern [CHAINS][MAX_LENGTH + EXTRA_BITS];

  task automatic note(input string message);
    $display("[%0t] %s", $realtime, message);
  endtask

  // Fill a chain's pattern
  // A fixed head of runs and alternations is followed by an LFSR sequence
  // seeded by the chain number.
  task automatic make_pattern(input int chain, input int bits);
    logic [15:0] lfsr;
    lfsr = 16'hace1 ^ 16'(chain * 16'h1f35);
    for (int k = 0; k < bits; k++) begin
      if (k < 32) begin
        pattern[chain][k] = (k < 8) ? 1'b1 : (k < 16) ? 1'b0 : k[0];
      end else begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        pattern[chain][k] = lfsr[0];
      end
    end
  endtask

  // Compare a chain's output after shift k
  task automatic check_output(input int chain, input int k);
    logic expected;
    if (k < length[chain] - 1) begin
      return;
    end
    expected = pattern[chain][k - length[chain] + 1] ^ inverting[chain];
    checked[chain]++;
    if (scan_out[chain] !== expected) begin
      wrong[chain]++;
      if (wrong[chain] <= 3) begin
        note($sformatf("ERROR chain %0d, shift %0d: scan_out %b, expected %b", chain, k, scan_out[chain], expected));
      end
    end
  endtask

  // Shift the chains of one clock
  // The other clock stays low, so a flop on the wrong clock breaks its chain.
  task automatic shift_chains(input bit ring);
    int first;
    int last;
    int shifts;
    first = ring ? CORE_CHAINS : 0;
    last = ring ? CHAINS - 1 : CORE_CHAINS - 1;
    shifts = 0;
    for (int chain = first; chain <= last; chain++) begin
      shifts = (length[chain] + EXTRA_BITS > shifts) ? length[chain] + EXTRA_BITS : shifts;
    end
    note($sformatf("shifting chains %0d to %0d on %s, %0d shifts", first, last, ring ? "ring_clk" : "clk", shifts));
    for (int k = 0; k < shifts; k++) begin
      for (int chain = first; chain <= last; chain++) begin
        scan_in[chain] = pattern[chain][k];
      end
      #(SHIFT_PERIOD / 2.0);
      if (ring) begin
        ring_clk = 1'b1;
      end else begin
        clk = 1'b1;
      end
      #(SHIFT_PERIOD / 2.0);
      ring_clk = 1'b0;
      clk = 1'b0;
      for (int chain = first; chain <= last; chain++) begin
        check_output(chain, k);
      end
      if ((k + 1) % 500 == 0) begin
        note($sformatf("%0d shifts done", k + 1));
      end
    end
  endtask

  // Main sequence
  initial begin
    $timeformat(-9, 3, " ns", 12);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      int invert;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert)) begin
        $display("ERROR no length or inversion given for chain %0d", chain);
        $display("SCAN FAIL");
        $finish;
      end
      length[chain] = value;
      inverting[chain] = invert[0];
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("ERROR chain %0d length %0d out of range", chain, length[chain]);
        $display("SCAN FAIL");
        $finish;
      end
      make_pattern(chain, length[chain] + EXTRA_BITS);
      checked[chain] = 0;
      wrong[chain] = 0;
    end
    note("scan_en high, clocks low");
    #(SHIFT_PERIOD);

    // Shift the core chains, then the ring chain
    shift_chains(1'b0);
    shift_chains(1'b1);

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      note($sformatf("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain], wrong[chain]));
      if (wrong[chain] > 0 || checked[chain] < EXTRA_BITS) begin
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
