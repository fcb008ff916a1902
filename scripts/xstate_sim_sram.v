`timescale 1ns / 1ps

// Contents start unknown, and the output is unknown in every cycle that is not a read, so that
// nothing downstream can rely on a value the macro does not guarantee.
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0)
      rd_out <= mem[addr_in];
    else
      rd_out <= {256{1'bx}};
    if (ce_in === 1'b1 && we_in === 1'b1)
      mem[addr_in] <= wd_in;
  end

endmodule
