module zvrf_bank (
  input  logic         clk,
  input  logic         pipe_clk,
  input  logic         rst_n,
  input  logic         rst_early_n,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         full,
  input  logic         read_request_next,
  input  logic [8:0]   read_address_next,
  input  logic         element_load,
  input  logic         write_back_hit,
  input  logic [5:0]   write_back_row,
  input  logic         beat_hit,
  input  logic [5:0]   beat_row,
  input  logic [255:0] beat_word,
  input  logic [255:0] write_back_word,
  output logic [255:0] read_word,
  output logic [31:0]  element,
  output logic         beat_taken
);

  logic         read_request;
  logic [5:0]   read_row;
  logic [2:0]   read_element;
  logic [2:0]   element_index;
  logic         write_enable;
  logic         write_back;
  logic [5:0]   write_row;
  logic         op_read;
  logic         read_done;
  logic         hold_valid;
  logic [255:0] hold_word;
  logic [255:0] sram_word;
  logic [255:0] write_data;
  logic         hold_clk;
  logic         element_clk;

  // r2 read port, held through a stall
  always_ff @(posedge pipe_clk) begin
    if (!rst_n)
      read_request <= 1'b0;
    else
      read_request <= read_request_next;
  end

  always_ff @(posedge pipe_clk) begin
    read_row <= read_address_next[8:3];
    read_element <= read_address_next[2:0];
    element_index <= read_element;
  end

  // a write-back goes first, a beat waits for it and for a held op that reads here at the next edge
  assign beat_taken = beat_hit & ~write_back_hit & ~(stall & read_request & ~full);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_back <= 1'b0;
    end else begin
      write_enable <= write_back_hit | beat_taken;
      write_back <= write_back_hit;
    end
  end

  always_ff @(posedge clk) begin
    write_row <= write_back_hit ? write_back_row : beat_row;
  end

  // port mux
  // the stall flag masks the read of a held op, and no access follows a core reset
  assign op_read = read_request & ~stall;
  assign write_data = write_back ? write_back_word : beat_word;

  zvrf_sram_64x256 u_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  ((write_enable | op_read) & rst_early_n),
    .write_enable (write_enable),
    .address      (write_enable ? write_row : read_row),
    .write_data   (write_data),
    .read_data    (sram_word)
  );

  // read hold
  // rd_out is valid for one cycle only, so a word that r3 does not take in a stall is kept here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      read_done <= op_read;
      hold_valid <= stall & (hold_valid | read_done);
    end
  end

  zvrf_clock_gate u_gate_hold (
    .clk       (clk),
    .enable    (stall & read_done),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= sram_word;
  end

  assign read_word = hold_valid ? hold_word : sram_word;

  // gather element
  zvrf_clock_gate u_gate_element (
    .clk       (clk),
    .enable    (element_load),
    .scan_en   (scan_en),
    .gated_clk (element_clk)
  );

  always_ff @(posedge element_clk) begin
    element <= read_word[32*element_index +: 32];
  end

endmodule
