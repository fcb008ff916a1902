module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];

  function automatic [255:0] noise();
    for (int i = 0; i < 8; i++)
      noise[32*i +: 32] = $urandom;
  endfunction

  // a write replaces the whole word, and rd_out holds a read word for one cycle only
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= noise();
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= noise();
    end
  end

endmodule
