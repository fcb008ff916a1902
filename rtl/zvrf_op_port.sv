module zvrf_op_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_early_n,
  input  logic        scan_en,
  input  logic        stall,
  input  logic        op_valid,
  output logic        op_ready,
  input  logic [63:0] op_data,
  input  logic [1:0]  filled,
  output logic        head_valid,
  output logic [63:0] head
);

  logic        ready;
  logic        skid_valid;
  logic [63:0] skid;
  logic        waiting;
  logic        wait_half;
  logic        accept;
  logic        advance;
  logic        head_from_input;
  logic        head_from_skid;
  logic        skid_from_input;
  logic        head_valid_next;
  logic        skid_valid_next;
  logic        waits;
  logic        wait_start;
  logic        waiting_next;
  logic        head_clk;
  logic        skid_clk;

  assign op_ready = ready & rst_early_n;
  assign accept = op_valid & op_ready;
  assign advance = head_valid & ~stall;

  // an accepted op goes to the skid entry only while the head is held
  assign head_from_skid = advance & skid_valid;
  assign head_from_input = accept & (~head_valid | advance);
  assign skid_from_input = accept & head_valid & ~advance;
  assign head_valid_next = head_from_skid | head_from_input | (head_valid & ~advance);
  assign skid_valid_next = skid_from_input | (skid_valid & ~advance);

  // wait_next of a despread or gather closes the port until its half is filled
  assign waits = op_data[35] & ((op_data[63:60] == 4'd1) | (op_data[63:60] == 4'd2));
  assign wait_start = accept & waits & ~filled[op_data[34]];
  assign waiting_next = wait_start | (waiting & ~filled[wait_half]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      waiting <= 1'b0;
    end else begin
      ready <= ~skid_valid_next & ~waiting_next;
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      waiting <= waiting_next;
    end
  end

  always_ff @(posedge clk) begin
    if (wait_start)
      wait_half <= op_data[34];
  end

  zvrf_clock_gate u_gate_head (
    .clk       (clk),
    .enable    (head_from_input | head_from_skid),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  zvrf_clock_gate u_gate_skid (
    .clk       (clk),
    .enable    (skid_from_input),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_from_skid ? skid : op_data;
  end

  always_ff @(posedge skid_clk) begin
    skid <= op_data;
  end

endmodule
