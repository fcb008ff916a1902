module zvrf_reset #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_in,
  output logic              rst_early_n,
  output logic [COPIES-1:0] rst_n
);

  // the early copy gates ready and valid outputs, the region copies reset the logic one edge later
  always_ff @(posedge clk) begin
    rst_early_n <= rst_n_in;
  end

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *) logic region_rst_n;

    (* keep *)
    always_ff @(posedge clk) begin
      region_rst_n <= rst_early_n;
    end

    assign rst_n[copy] = region_rst_n;
  end

endmodule
