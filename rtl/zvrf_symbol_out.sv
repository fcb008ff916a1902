module zvrf_symbol_out (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_early_n,
  input  logic          scan_en,
  input  logic          stall,
  input  logic [1:0]    result_words,
  input  logic [2:0]    result_tag,
  input  logic [1023:0] results,
  input  logic [255:0]  gather_word,
  output logic          sym_tvalid,
  input  logic          sym_tready,
  output logic [255:0]  sym_tdata,
  output logic          sym_tlast,
  output logic [2:0]    sym_tid,
  output logic [3:0]    count
);

  logic         push;
  logic [2:0]   push_words;
  logic         pop;
  logic         output_load;
  logic         output_valid;
  logic         output_clk;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [256:0] slot [4];
  logic [256:0] column [4];
  logic [259:0] entry [8];
  logic [259:0] head;

  // push at every edge that the pipeline advances, one word for a gather, four for a dump
  assign push = ~stall & (result_words[1] | result_words[0]);
  assign push_words = result_words[1] ? 3'd4 : 3'd1;

  // slots hold {last, word}, a dump fills them from engines 0 to 3 and a gathered word takes slot 0
  assign slot[0] = {~result_words[1], result_words[1] ? results[255:0] : gather_word};
  assign slot[1] = {1'b0, results[511:256]};
  assign slot[2] = {1'b0, results[767:512]};
  assign slot[3] = {1'b1, results[1023:768]};

  // rotate the slots onto the columns of the write pointer
  for (genvar column_index = 0; column_index < 4; column_index++) begin : g_column
    logic [1:0] source;

    assign source = 2'(column_index) - write_pointer[1:0];
    assign column[column_index] = slot[source];
  end

  for (genvar entry_index = 0; entry_index < 8; entry_index++) begin : g_entry
    logic [2:0]   offset;
    logic         entry_clk;
    logic [259:0] value;

    assign offset = 3'(entry_index) - write_pointer;

    zvrf_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (offset < push_words)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {result_tag, column[entry_index%4]};
    end

    assign entry[entry_index] = value;
  end

  // output register, loaded straight from sym_tready
  assign output_load = sym_tready | ~output_valid;
  assign pop = output_load & (count != 4'd0);
  assign head = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      count <= 4'd0;
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      output_valid <= output_load ? (count != 4'd0) : output_valid;
      count <= count + (push ? {1'b0, push_words} : 4'd0) - {3'd0, pop};
      write_pointer <= write_pointer + (push ? push_words : 3'd0);
      read_pointer <= read_pointer + {2'd0, pop};
    end
  end

  zvrf_clock_gate u_gate_output (
    .clk       (clk),
    .enable    (pop | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      sym_tid <= 3'd0;
      sym_tlast <= 1'b0;
    end else begin
      sym_tid <= head[259:257];
      sym_tlast <= head[256];
    end
  end

  always_ff @(posedge output_clk) begin
    sym_tdata <= head[255:0];
  end

  assign sym_tvalid = output_valid & rst_early_n;

endmodule
