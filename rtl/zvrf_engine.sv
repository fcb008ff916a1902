module zvrf_engine #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         sample_load,
  input  logic         sample_half,
  input  logic [255:0] word_even,
  input  logic [255:0] word_odd,
  input  logic [31:0]  code,
  input  logic         pair_load,
  input  logic         accumulate,
  input  logic         clear,
  input  logic         result_load,
  input  logic [2:0]   shift,
  output logic [255:0] result
);

  logic         sample_clk;
  logic         pair_clk;
  logic         accumulator_clk;
  logic         result_clk;
  logic [255:0] sample;
  logic [31:0]  sample_code;
  logic [255:0] rounded;

  zvrf_clock_gate u_gate_sample (
    .clk       (clk),
    .enable    (sample_load),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  zvrf_clock_gate u_gate_pair (
    .clk       (clk),
    .enable    (pair_load),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  zvrf_clock_gate u_gate_accumulator (
    .clk       (clk),
    .enable    (accumulate | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  zvrf_clock_gate u_gate_result (
    .clk       (clk),
    .enable    (result_load),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  // r3
  always_ff @(posedge sample_clk) begin
    sample <= sample_half ? word_odd : word_even;
    sample_code <= code;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [19:0] accumulator_i;
    logic [19:0] accumulator_q;

    zvrf_lane u_lane (
      .pair_clk        (pair_clk),
      .accumulator_clk (accumulator_clk),
      .rst_n           (rst_n),
      .chips           (sample[32*lane +: 32]),
      .code            (sample_code[4*lane +: 4]),
      .clear           (clear),
      .accumulator_i   (accumulator_i),
      .accumulator_q   (accumulator_q)
    );

    zvrf_round u_round_i (
      .value  (accumulator_i),
      .shift  (shift),
      .result (rounded[32*lane +: 16])
    );

    zvrf_round u_round_q (
      .value  (accumulator_q),
      .shift  (shift),
      .result (rounded[32*lane+16 +: 16])
    );
  end

  if (LANES < 8) begin : g_unused_lanes
    assign rounded[255:32*LANES] = '0;
  end

  // r5
  always_ff @(posedge result_clk) begin
    result <= rounded;
  end

endmodule
