module zvrf_gather (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         r1_gather,
  input  logic [255:0] elements,
  output logic [255:0] word
);

  logic         pipe_clk;
  logic         stage5_clk;
  logic         stage6_clk;
  logic         result_clk;
  logic [6:2]   gather;
  logic [255:0] stage5;
  logic [255:0] stage6;

  zvrf_clock_gate u_gate_pipe (
    .clk       (clk),
    .enable    (~stall | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (!rst_n)
      gather <= 5'd0;
    else
      gather <= {gather[5:2], r1_gather};
  end

  // the elements are registered in the banks at edge 4, the word reaches the result stage at edge 7
  zvrf_clock_gate u_gate_stage5 (
    .clk       (clk),
    .enable    (~stall & gather[4]),
    .scan_en   (scan_en),
    .gated_clk (stage5_clk)
  );

  zvrf_clock_gate u_gate_stage6 (
    .clk       (clk),
    .enable    (~stall & gather[5]),
    .scan_en   (scan_en),
    .gated_clk (stage6_clk)
  );

  zvrf_clock_gate u_gate_result (
    .clk       (clk),
    .enable    (~stall & gather[6]),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5 <= elements;
  end

  always_ff @(posedge stage6_clk) begin
    stage6 <= stage5;
  end

  always_ff @(posedge result_clk) begin
    word <= stage6;
  end

endmodule
