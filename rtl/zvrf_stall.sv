module zvrf_stall (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] read_mask,
  input  logic [7:0] write_back_mask,
  input  logic       beat_valid,
  input  logic [2:0] beat_bank,
  input  logic [3:0] fifo_count,
  input  logic [1:0] result_words,
  input  logic [1:0] accumulator_words,
  output logic       stall,
  output logic       full
);

  logic [7:0] beat_mask;
  logic [4:0] pending;
  logic       conflict;

  (* keep *) logic stall_flag;

  // words are coded as {four, one}
  assign pending = {1'b0, fifo_count} + {2'd0, result_words[1], 1'b0, result_words[0]} + {2'd0, accumulator_words[1], 1'b0, accumulator_words[0]};
  assign full = pending > 5'd8;

  // the r1 op against the writers at its read edge, and no compare in a stall because the writers yield to a held op
  assign beat_mask = beat_valid ? (8'd1 << beat_bank) : 8'd0;
  assign conflict = |(read_mask & (write_back_mask | beat_mask));

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n)
      stall_flag <= 1'b0;
    else
      stall_flag <= full | (~stall_flag & conflict);
  end

  assign stall = stall_flag;

endmodule
