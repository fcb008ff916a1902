module zvrf_writeback (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       stall,
  input  logic       r1_despread,
  input  logic       r1_gather,
  input  logic       r1_dump,
  input  logic       r1_to_bank,
  input  logic       r1_half,
  input  logic [2:0] r1_bank,
  input  logic [5:0] r1_row,
  output logic [7:0] mask,
  output logic       gather,
  output logic [5:0] gather_row
);

  logic        pipe_clk;
  logic [6:2]  engine_write;
  logic [6:2]  gather_write;
  logic [6:2]  half;
  logic [14:0] bank;
  logic [29:0] row;

  zvrf_clock_gate u_gate_pipe (
    .clk       (clk),
    .enable    (~stall | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      engine_write <= 5'd0;
      gather_write <= 5'd0;
    end else begin
      engine_write <= {engine_write[5:2], r1_despread & r1_dump & r1_to_bank};
      gather_write <= {gather_write[5:2], r1_gather & r1_to_bank};
    end
  end

  always_ff @(posedge pipe_clk) begin
    half <= {half[5:2], r1_half};
    bank <= {bank[11:0], r1_bank};
    row <= {row[23:0], r1_row};
  end

  // banks written at the edge after the op in the accumulator stage enters the result register
  // a dump goes to the half that was not read
  assign mask = engine_write[6] ? (half[6] ? 8'h55 : 8'hAA) : (gather_write[6] ? (8'd1 << bank[14:12]) : 8'h00);
  assign gather = gather_write[6];
  assign gather_row = row[29:24];

endmodule
