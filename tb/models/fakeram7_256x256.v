// 256 x 256 SRAM simulation model

module fakeram7_256x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [255:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [255:0] wd_in;
  input              clk;
  input              ce_in;

  reg [255:0] mem [0:255];

  // Write the whole word
  always @(posedge clk) begin
    if (ce_in & we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  // Read the word before any write at this edge
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
