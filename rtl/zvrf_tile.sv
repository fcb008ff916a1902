module zvrf_tile #(
  parameter int TILE = 0,
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_early_n,
  input  logic         scan_en,
  input  logic         r1_despread,
  input  logic         r1_gather,
  input  logic         r1_half,
  input  logic         r1_clear,
  input  logic         r1_dump,
  input  logic [2:0]   r1_shift,
  input  logic [31:0]  r1_code,
  input  logic [8:0]   r1_source,
  input  logic [8:0]   r1_offset_even,
  input  logic [8:0]   r1_offset_odd,
  input  logic [8:0]   r1_destination,
  input  logic [7:0]   r1_read_mask,
  input  logic [7:0]   write_back_mask,
  input  logic         write_back_gather,
  input  logic [5:0]   write_back_gather_row,
  input  logic [3:0]   fifo_count,
  input  logic [1:0]   result_words,
  input  logic [1:0]   accumulator_words,
  input  logic         beat_valid,
  input  logic [2:0]   beat_bank,
  input  logic [5:0]   beat_row,
  input  logic [255:0] beat_data,
  input  logic [255:0] gather_word,
  output logic [255:0] result,
  output logic [31:0]  element_even,
  output logic [31:0]  element_odd
);

  localparam logic [2:0] BANK_EVEN = 3'(2 * TILE);
  localparam logic [2:0] BANK_ODD = 3'(2 * TILE + 1);

  logic         stall;
  logic         full;
  logic         pipe_clk;
  logic         beat_clk;
  logic [8:0]   address_even;
  logic [8:0]   address_odd;
  logic [8:0]   destination_address;
  logic         despread_r2;
  logic         gather_r2;
  logic         despread_s3;
  logic         gather_s3;
  logic         despread_r3;
  logic         despread_r4;
  logic         despread_acc;
  logic         half_r2;
  logic         half_s3;
  logic         clear_r2;
  logic         clear_s3;
  logic         clear_r3;
  logic         clear_r4;
  logic         dump_r2;
  logic         dump_s3;
  logic         dump_r3;
  logic         dump_r4;
  logic         dump_acc;
  logic [2:0]   shift_r2;
  logic [2:0]   shift_s3;
  logic [2:0]   shift_r3;
  logic [2:0]   shift_r4;
  logic [2:0]   shift_acc;
  logic [5:0]   row_r2;
  logic [5:0]   row_s3;
  logic [5:0]   row_r3;
  logic [5:0]   row_r4;
  logic [5:0]   row_acc;
  logic [31:0]  code_r2;
  logic [31:0]  code_s3;
  logic [5:0]   write_back_row;
  logic         write_back_from_gather;
  logic [255:0] write_back_word;
  logic [255:0] beat_word;
  logic         beat_taken_even;
  logic         beat_taken_odd;
  logic [255:0] word_even;
  logic [255:0] word_odd;

  zvrf_stall u_stall (
    .clk               (clk),
    .rst_n             (rst_n),
    .read_mask         (r1_read_mask),
    .write_back_mask   (write_back_mask),
    .beat_valid        (beat_valid),
    .beat_bank         (beat_bank),
    .fifo_count        (fifo_count),
    .result_words      (result_words),
    .accumulator_words (accumulator_words),
    .stall             (stall),
    .full              (full)
  );

  // address adders
  // the write-back goes to the other bank of the pair
  assign address_even = r1_source + r1_offset_even;
  assign address_odd = r1_source + r1_offset_odd;
  assign destination_address = r1_destination + (r1_half ? r1_offset_even : r1_offset_odd);

  // op pipeline copy
  zvrf_clock_gate u_gate_pipe (
    .clk       (clk),
    .enable    (~stall | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      despread_r2 <= 1'b0;
      gather_r2 <= 1'b0;
      despread_s3 <= 1'b0;
      gather_s3 <= 1'b0;
      despread_r3 <= 1'b0;
      despread_r4 <= 1'b0;
      despread_acc <= 1'b0;
    end else begin
      despread_r2 <= r1_despread;
      gather_r2 <= r1_gather;
      despread_s3 <= despread_r2;
      gather_s3 <= gather_r2;
      despread_r3 <= despread_s3;
      despread_r4 <= despread_r3;
      despread_acc <= despread_r4;
    end
  end

  always_ff @(posedge pipe_clk) begin
    half_r2 <= r1_half;
    half_s3 <= half_r2;
    clear_r2 <= r1_clear;
    clear_s3 <= clear_r2;
    clear_r3 <= clear_s3;
    clear_r4 <= clear_r3;
    dump_r2 <= r1_dump;
    dump_s3 <= dump_r2;
    dump_r3 <= dump_s3;
    dump_r4 <= dump_r3;
    dump_acc <= dump_r4;
    shift_r2 <= r1_shift;
    shift_s3 <= shift_r2;
    shift_r3 <= shift_s3;
    shift_r4 <= shift_r3;
    shift_acc <= shift_r4;
    row_r2 <= destination_address[8:3];
    row_s3 <= row_r2;
    row_r3 <= row_s3;
    row_r4 <= row_r3;
    row_acc <= row_r4;
    code_r2 <= r1_code;
    code_s3 <= code_r2;
  end

  // sample beat for either bank of the pair
  zvrf_clock_gate u_gate_beat (
    .clk       (clk),
    .enable    (beat_taken_even | beat_taken_odd),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_word <= beat_data;
  end

  // write-back source, a result of this engine or a gathered word
  assign write_back_row = write_back_gather ? write_back_gather_row : row_acc;

  always_ff @(posedge clk) begin
    write_back_from_gather <= write_back_gather;
  end

  assign write_back_word = write_back_from_gather ? gather_word : result;

  zvrf_bank u_bank_even (
    .clk               (clk),
    .pipe_clk          (pipe_clk),
    .rst_n             (rst_n),
    .rst_early_n       (rst_early_n),
    .scan_en           (scan_en),
    .stall             (stall),
    .full              (full),
    .read_request_next (r1_gather | (r1_despread & ~r1_half)),
    .read_address_next (address_even),
    .element_load      (~stall & gather_s3),
    .write_back_hit    (~stall & write_back_mask[BANK_EVEN]),
    .write_back_row    (write_back_row),
    .beat_hit          (beat_valid & (beat_bank == BANK_EVEN)),
    .beat_row          (beat_row),
    .beat_word         (beat_word),
    .write_back_word   (write_back_word),
    .read_word         (word_even),
    .element           (element_even),
    .beat_taken        (beat_taken_even)
  );

  zvrf_bank u_bank_odd (
    .clk               (clk),
    .pipe_clk          (pipe_clk),
    .rst_n             (rst_n),
    .rst_early_n       (rst_early_n),
    .scan_en           (scan_en),
    .stall             (stall),
    .full              (full),
    .read_request_next (r1_gather | (r1_despread & r1_half)),
    .read_address_next (address_odd),
    .element_load      (~stall & gather_s3),
    .write_back_hit    (~stall & write_back_mask[BANK_ODD]),
    .write_back_row    (write_back_row),
    .beat_hit          (beat_valid & (beat_bank == BANK_ODD)),
    .beat_row          (beat_row),
    .beat_word         (beat_word),
    .write_back_word   (write_back_word),
    .read_word         (word_odd),
    .element           (element_odd),
    .beat_taken        (beat_taken_odd)
  );

  zvrf_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .sample_load (~stall & despread_s3),
    .sample_half (half_s3),
    .word_even   (word_even),
    .word_odd    (word_odd),
    .code        (code_s3),
    .pair_load   (~stall & despread_r3),
    .accumulate  (~stall & despread_r4),
    .clear       (clear_r4),
    .result_load (~stall & despread_acc & dump_acc),
    .shift       (shift_acc),
    .result      (result)
  );

endmodule
