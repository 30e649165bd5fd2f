// Cieza-CE four-state reset test

`timescale 1ns / 1ps

module cieza_ce_four_state_tb;

  parameter int SPATIAL_COLUMNS = 6;

  localparam real CLK_PERIOD = 0.938;
  localparam real RING_PERIOD = 5.0;
  localparam real RING_PHASE = 1.37;
  localparam int RING_BITS = 78;
  localparam int FRAME_BEATS = 180;
  localparam int FRAME_PIXELS = 128;
  localparam longint CYCLE_LIMIT = 40000;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         act_valid = 1'b0;
  logic         act_ready;
  logic [127:0] act_data = 'x;
  logic         act_last = 1'b0;
  logic         wgt_valid = 1'b0;
  logic         wgt_ready;
  logic [255:0] wgt_data = 'x;
  logic         wgt_last = 1'b0;
  logic         wgt_dest = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [127:0] out_data;
  logic         out_last;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         ring_shift = 1'b0;
  logic         ring_update = 1'b0;
  logic         ring_capture = 1'b0;
  logic         ring_in = 1'b0;
  logic         ring_out;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  cieza_ce #(
    .SPATIAL_COLUMNS (SPATIAL_COLUMNS)
  ) dut (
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

  // Clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  longint cycle = 0;
  int     errors = 0;
  bit     layer_open = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Reporting
  task automatic note(input string message);
    $display("[%0t] cycle %0d: %s", $realtime, cycle, message);
  endtask

  // Print the first errors only, so that a stuck unknown does not flood the log
  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("[%0t] cycle %0d: ERROR %s", $realtime, cycle, message);
    end
  endtask

  // Unknown control outputs
  // Core outputs are checked from the edge that releases the core reset,
  // ring_out from the edge that releases the ring reset. Data outputs are not.
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;
  bit core_gated = 1'b0;
  bit ring_gated = 1'b0;

  // Test with a reduction, because this Icarus gets $isunknown of a concatenation with nets wrong
  function automatic bit unknown(input logic [12:0] bits);
    return (^bits) === 1'bx;
  endfunction

  always @(negedge clk) begin
    if (core_armed && unknown({act_ready, wgt_ready, out_valid, out_last, scan_out})) begin
      fail($sformatf("unknown control output: act_ready %b wgt_ready %b out_valid %b out_last %b scan_out %b",
                     act_ready, wgt_ready, out_valid, out_last, scan_out));
    end
    if (core_gated && {act_ready, wgt_ready, out_valid} !== 3'b000) begin
      fail($sformatf("core in reset but act_ready %b wgt_ready %b out_valid %b", act_ready, wgt_ready, out_valid));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed && unknown(13'(ring_out))) begin
      fail($sformatf("unknown ring_out %b", ring_out));
    end
    if (ring_gated && ring_out !== 1'b0) begin
      fail($sformatf("ring in reset but ring_out is %b", ring_out));
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: no end after %0d cycles", CYCLE_LIMIT));
      $display("FOUR-STATE FAIL");
      $finish;
    end
  end

  // Ring access at a quarter period after the rising edge
  task automatic ring_point();
    @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
  endtask

  task automatic ring_word(input logic [77:0] word_in, output logic [77:0] word_out);
    for (int i = 0; i < RING_BITS; i++) begin
      word_out[i] = ring_out;
      ring_shift = 1'b1;
      ring_in = word_in[i];
      ring_point();
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  // Layer of one frame on the unloaded weights
  // Both keep bits are set, so the layer reads memories that were never
  // written and only its data may stay unknown.
  function automatic logic [72:0] layer_settings();
    logic [72:0] settings;
    settings = '0;
    settings[2:0] = 3'd1;
    settings[4:3] = 2'd0;
    settings[12:5] = 8'd1;
    settings[28:13] = 16'd1;
    settings[44:29] = 16'd1;
    settings[65:50] = 16'd1;
    settings[71] = 1'b1;
    settings[72] = 1'b1;
    return settings;
  endfunction

  // Activation source
  int act_sent = 0;

  always @(negedge clk) begin
    if (act_valid && act_ready) begin
      act_sent++;
    end
    if (act_sent < FRAME_BEATS && core_armed && layer_open) begin
      act_valid = 1'b1;
      act_data = {4{32'(act_sent) * 32'h9e37_79b9}};
      act_last = (act_sent == FRAME_BEATS - 1);
    end else begin
      act_valid = 1'b0;
      act_data = 'x;
      act_last = 1'b0;
    end
  end

  // Output sink
  int out_seen = 0;

  always @(posedge clk) begin
    if (core_armed && out_valid === 1'b1 && out_ready) begin
      if (out_last !== (out_seen == FRAME_PIXELS - 1)) begin
        fail($sformatf("out_last %b on output beat %0d", out_last, out_seen));
      end
      out_seen++;
    end
  end

  // Main sequence
  initial begin
    logic [77:0] word;
    logic [77:0] status;
    realtime start;
    $timeformat(-9, 3, " ns", 12);
    note($sformatf("four-state run, %0d spatial columns, every register unknown", SPATIAL_COLUMNS));

    // Run the clocks on the unknown state
    repeat (6) @(posedge ring_clk);
    #0.1;

    // Apply both resets at their minimum lengths
    note("both resets asserted");
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    start = $realtime;
    fork
      begin
        repeat (2) @(posedge clk);
        #(CLK_PERIOD / 4.0);
        core_gated = 1'b1;
      end
      begin
        repeat (2) @(posedge ring_clk);
        #(RING_PERIOD / 4.0);
        ring_gated = 1'b1;
      end
      begin
        #(4.0 * RING_PERIOD);
        ring_rst_n = 1'b1;
        ring_gated = 1'b0;
        @(posedge ring_clk);
        ring_armed = 1'b1;
        note("ring reset released, ring_out checked from here");
      end
      begin
        #(4.0 * RING_PERIOD + 4.0 * CLK_PERIOD);
        rst_n = 1'b1;
        core_gated = 1'b0;
        @(posedge clk);
        core_armed = 1'b1;
        note("core reset released, core outputs checked from here");
      end
    join
    note($sformatf("reset lengths %0.3f ns core, %0.3f ns ring", 4.0 * RING_PERIOD + 4.0 * CLK_PERIOD, 4.0 * RING_PERIOD));

    // Idle after the resets
    repeat (200) @(posedge clk);
    note("200 idle cycles after the resets");

    // Commit the layer before any capture
    // The held settings have no reset, so a capture ahead of the first
    // commit would show them unknown at ring_out.
    ring_point();
    ring_word({5'b00000, layer_settings()}, word);
    if (word !== '0) begin
      fail($sformatf("ring segment after reset reads %020h, expected zeros", word));
    end
    ring_update = 1'b1;
    ring_point();
    ring_update = 1'b0;
    note("settings committed");

    // Poll commit_open and wait for the layer
    status = '1;
    for (int poll = 0; poll < 20 && (status[73] || !status[75]); poll++) begin
      ring_capture = 1'b1;
      ring_point();
      ring_capture = 1'b0;
      ring_word('0, status);
    end
    if (status[73] || !status[75]) begin
      fail($sformatf("layer did not start: status %05b", status[77:73]));
    end
    note($sformatf("layer running, status %05b, held settings %019h", status[77:73], status[72:0]));

    // Send one frame and drain its output
    layer_open = 1'b1;
    wait (out_seen == FRAME_PIXELS);
    note($sformatf("%0d activation beats taken, %0d output beats seen", act_sent, out_seen));
    repeat (200) @(posedge clk);

    // Read the status once more
    ring_point();
    ring_capture = 1'b1;
    ring_point();
    ring_capture = 1'b0;
    ring_word('0, status);
    note($sformatf("status after the layer %05b", status[77:73]));
    if (status[75:73] !== 3'b000) begin
      fail($sformatf("layer still open after its frame: status %05b", status[77:73]));
    end

    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      note($sformatf("%0d errors", errors));
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule
