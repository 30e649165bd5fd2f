// Cieza-CE testbench

`timescale 1ns / 1ps

module cieza_ce_tb;

`include "tb/cieza_ce_bench.svh"

  // Main sequence
  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    #1;
    note($sformatf("test %s, seed %0d, clk period %0.3f ns, ring_clk period %0.3f ns", test_name, seed, clk_period, RING_PERIOD));
    start_clean();
    case (test_name)
      "workload": test_workload();
      "stress": test_stress();
      "channels": test_channels();
      "backpressure": test_backpressure();
      "weights": test_weights();
      "ring": test_ring();
      "resets": test_resets();
      "handshake": test_handshake();
      default: fail({"unknown test ", test_name});
    endcase
    note($sformatf("test %s finished", test_name));
    $display("BENCH PASS");
    $finish;
  end

endmodule
