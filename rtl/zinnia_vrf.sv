module zinnia_vrf (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         op_valid,
  output logic         op_ready,
  input  logic [63:0]  op_data,
  input  logic         smp_tvalid,
  output logic         smp_tready,
  input  logic [255:0] smp_tdata,
  output logic         sym_tvalid,
  input  logic         sym_tready,
  output logic [255:0] sym_tdata,
  output logic         sym_tlast,
  output logic [2:0]   sym_tid,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int LANES = 8;

  // reset regions of the core: issue column, tiles 0 to 3, gather, output
  localparam int REGION_ISSUE = 0;
  localparam int REGION_GATHER = 5;
  localparam int REGION_OUTPUT = 6;

  logic           core_rst_early_n;
  logic [6:0]     core_rst_region_n;
  logic           cfg_rst_early_n;
  logic [0:0]     cfg_rst_region_n;
  logic           stall_issue;
  logic           full_issue;
  logic           stall_gather;
  logic           stall_output;
  logic           head_valid;
  logic [63:0]    head;
  logic [71:0]    map_source;
  logic [71:0]    map_offset;
  logic [71:0]    map_destination;
  logic           map_write;
  logic [7:0]     map_write_pointers;
  logic [71:0]    map_write_data;
  logic           r1_despread;
  logic           r1_gather;
  logic           r1_half;
  logic           r1_clear;
  logic           r1_dump;
  logic           r1_to_bank;
  logic [2:0]     r1_select;
  logic [31:0]    r1_code;
  logic [8:0]     r1_source;
  logic [62:0]    r1_offsets;
  logic [71:0]    bank_offsets;
  logic [8:0]     r1_destination;
  logic [7:0]     r1_read_mask;
  logic [7:0]     r2_read_mask;
  logic           release_read;
  logic           release_half;
  logic [1:0]     accumulator_words;
  logic [1:0]     result_words;
  logic [2:0]     result_tag;
  logic           illegal_op;
  logic [7:0]     write_back_mask;
  logic           write_back_gather;
  logic [5:0]     write_back_gather_row;
  logic           beat_valid;
  logic [2:0]     beat_bank;
  logic [5:0]     beat_row;
  logic [255:0]   beat_data;
  logic [1:0]     filled;
  logic [1:0]     released;
  logic           writer_half;
  logic [7:0]     writer_beat;
  logic [3:0]     fifo_count;
  logic [1023:0]  results;
  logic [255:0]   elements;
  logic [255:0]   gather_word;
  logic           mode;
  logic           restart_toggle;
  logic           clear_error_toggle;
  logic [31:0]    status;

  // chains are stitched after placement
  assign scan_out = 16'd0;

  // resets
  zvrf_reset #(
    .COPIES (7)
  ) u_core_reset (
    .clk         (core_clk),
    .rst_n_in    (core_rst_n),
    .rst_early_n (core_rst_early_n),
    .rst_n       (core_rst_region_n)
  );

  zvrf_reset #(
    .COPIES (1)
  ) u_cfg_reset (
    .clk         (cfg_clk),
    .rst_n_in    (cfg_rst_n),
    .rst_early_n (cfg_rst_early_n),
    .rst_n       (cfg_rst_region_n)
  );

  // issue column
  zvrf_stall u_stall_issue (
    .clk               (core_clk),
    .rst_n             (core_rst_region_n[REGION_ISSUE]),
    .read_mask         (r1_read_mask),
    .write_back_mask   (write_back_mask),
    .beat_valid        (beat_valid),
    .beat_bank         (beat_bank),
    .fifo_count        (fifo_count),
    .result_words      (result_words),
    .accumulator_words (accumulator_words),
    .stall             (stall_issue),
    .full              (full_issue)
  );

  zvrf_op_port u_op_port (
    .clk         (core_clk),
    .rst_n       (core_rst_region_n[REGION_ISSUE]),
    .rst_early_n (core_rst_early_n),
    .scan_en     (scan_en),
    .stall       (stall_issue),
    .op_valid    (op_valid),
    .op_ready    (op_ready),
    .op_data     (op_data),
    .filled      (filled),
    .head_valid  (head_valid),
    .head        (head)
  );

  zvrf_map_regs u_map_regs (
    .clk                     (core_clk),
    .rst_n                   (core_rst_region_n[REGION_ISSUE]),
    .scan_en                 (scan_en),
    .read_select_source      (head[59:56]),
    .read_select_offset      (head[52:49]),
    .read_select_destination (head[44:41]),
    .read_source             (map_source),
    .read_offset             (map_offset),
    .read_destination        (map_destination),
    .write_enable            (map_write),
    .write_select            (head[59:56]),
    .write_pointers          (map_write_pointers),
    .write_data              (map_write_data)
  );

  zvrf_issue u_issue (
    .clk                (core_clk),
    .rst_n              (core_rst_region_n[REGION_ISSUE]),
    .rst_early_n        (core_rst_early_n),
    .scan_en            (scan_en),
    .stall              (stall_issue),
    .head_valid         (head_valid),
    .head               (head),
    .map_source         (map_source),
    .map_offset         (map_offset),
    .map_destination    (map_destination),
    .map_write          (map_write),
    .map_write_pointers (map_write_pointers),
    .map_write_data     (map_write_data),
    .clear_error_toggle (clear_error_toggle),
    .cfg_rst_early_n    (cfg_rst_early_n),
    .r1_despread        (r1_despread),
    .r1_gather          (r1_gather),
    .r1_half            (r1_half),
    .r1_clear           (r1_clear),
    .r1_dump            (r1_dump),
    .r1_to_bank         (r1_to_bank),
    .r1_select          (r1_select),
    .r1_code            (r1_code),
    .r1_source          (r1_source),
    .r1_offsets         (r1_offsets),
    .r1_destination     (r1_destination),
    .r1_read_mask       (r1_read_mask),
    .r2_read_mask       (r2_read_mask),
    .release_read       (release_read),
    .release_half       (release_half),
    .accumulator_words  (accumulator_words),
    .result_words       (result_words),
    .result_tag         (result_tag),
    .illegal_op         (illegal_op)
  );

  zvrf_writeback u_writeback (
    .clk         (core_clk),
    .rst_n       (core_rst_region_n[REGION_ISSUE]),
    .scan_en     (scan_en),
    .stall       (stall_issue),
    .r1_despread (r1_despread),
    .r1_gather   (r1_gather),
    .r1_dump     (r1_dump),
    .r1_to_bank  (r1_to_bank),
    .r1_half     (r1_half),
    .r1_bank     (r1_select),
    .r1_row      (r1_destination[8:3]),
    .mask        (write_back_mask),
    .gather      (write_back_gather),
    .gather_row  (write_back_gather_row)
  );

  zvrf_sample_in u_sample_in (
    .clk             (core_clk),
    .rst_n           (core_rst_region_n[REGION_ISSUE]),
    .rst_early_n     (core_rst_early_n),
    .scan_en         (scan_en),
    .stall           (stall_issue),
    .full            (full_issue),
    .smp_tvalid      (smp_tvalid),
    .smp_tready      (smp_tready),
    .smp_tdata       (smp_tdata),
    .mode            (mode),
    .restart_toggle  (restart_toggle),
    .cfg_rst_early_n (cfg_rst_early_n),
    .write_back_mask (write_back_mask),
    .r2_read_mask    (r2_read_mask),
    .release_read    (release_read),
    .release_half    (release_half),
    .beat_valid      (beat_valid),
    .beat_bank       (beat_bank),
    .beat_row        (beat_row),
    .beat_data       (beat_data),
    .filled          (filled),
    .released        (released),
    .writer_half     (writer_half),
    .writer_beat     (writer_beat)
  );

  // tiles
  // bank 0 takes the source pointer with no offset
  assign bank_offsets = {r1_offsets, 9'd0};

  for (genvar tile = 0; tile < 4; tile++) begin : g_tile
    zvrf_tile #(
      .TILE  (tile),
      .LANES (LANES)
    ) u_tile (
      .clk                   (core_clk),
      .rst_n                 (core_rst_region_n[1+tile]),
      .rst_early_n           (core_rst_early_n),
      .scan_en               (scan_en),
      .r1_despread           (r1_despread),
      .r1_gather             (r1_gather),
      .r1_half               (r1_half),
      .r1_clear              (r1_clear),
      .r1_dump               (r1_dump),
      .r1_shift              (r1_select),
      .r1_code               (r1_code),
      .r1_source             (r1_source),
      .r1_offset_even        (bank_offsets[18*tile +: 9]),
      .r1_offset_odd         (bank_offsets[18*tile+9 +: 9]),
      .r1_destination        (r1_destination),
      .r1_read_mask          (r1_read_mask),
      .write_back_mask       (write_back_mask),
      .write_back_gather     (write_back_gather),
      .write_back_gather_row (write_back_gather_row),
      .fifo_count            (fifo_count),
      .result_words          (result_words),
      .accumulator_words     (accumulator_words),
      .beat_valid            (beat_valid),
      .beat_bank             (beat_bank),
      .beat_row              (beat_row),
      .beat_data             (beat_data),
      .gather_word           (gather_word),
      .result                (results[256*tile +: 256]),
      .element_even          (elements[64*tile +: 32]),
      .element_odd           (elements[64*tile+32 +: 32])
    );
  end

  // gather
  zvrf_stall u_stall_gather (
    .clk               (core_clk),
    .rst_n             (core_rst_region_n[REGION_GATHER]),
    .read_mask         (r1_read_mask),
    .write_back_mask   (write_back_mask),
    .beat_valid        (beat_valid),
    .beat_bank         (beat_bank),
    .fifo_count        (fifo_count),
    .result_words      (result_words),
    .accumulator_words (accumulator_words),
    .stall             (stall_gather),
    .full              ()
  );

  zvrf_gather u_gather (
    .clk       (core_clk),
    .rst_n     (core_rst_region_n[REGION_GATHER]),
    .scan_en   (scan_en),
    .stall     (stall_gather),
    .r1_gather (r1_gather),
    .elements  (elements),
    .word      (gather_word)
  );

  // symbol output
  zvrf_stall u_stall_output (
    .clk               (core_clk),
    .rst_n             (core_rst_region_n[REGION_OUTPUT]),
    .read_mask         (r1_read_mask),
    .write_back_mask   (write_back_mask),
    .beat_valid        (beat_valid),
    .beat_bank         (beat_bank),
    .fifo_count        (fifo_count),
    .result_words      (result_words),
    .accumulator_words (accumulator_words),
    .stall             (stall_output),
    .full              ()
  );

  zvrf_symbol_out u_symbol_out (
    .clk          (core_clk),
    .rst_n        (core_rst_region_n[REGION_OUTPUT]),
    .rst_early_n  (core_rst_early_n),
    .scan_en      (scan_en),
    .stall        (stall_output),
    .result_words (result_words),
    .result_tag   (result_tag),
    .results      (results),
    .gather_word  (gather_word),
    .sym_tvalid   (sym_tvalid),
    .sym_tready   (sym_tready),
    .sym_tdata    (sym_tdata),
    .sym_tlast    (sym_tlast),
    .sym_tid      (sym_tid),
    .count        (fifo_count)
  );

  // configuration
  assign status = {~(core_rst_early_n & core_rst_region_n[REGION_ISSUE]), 6'd0, illegal_op, 4'd0, fifo_count, writer_beat, 3'd0, writer_half, released, filled};

  zvrf_cfg #(
    .LANES (LANES)
  ) u_cfg (
    .clk                (cfg_clk),
    .rst_n              (cfg_rst_region_n[0]),
    .rst_early_n        (cfg_rst_early_n),
    .axil_awvalid       (axil_awvalid),
    .axil_awready       (axil_awready),
    .axil_awaddr        (axil_awaddr),
    .axil_wvalid        (axil_wvalid),
    .axil_wready        (axil_wready),
    .axil_wdata         (axil_wdata),
    .axil_bvalid        (axil_bvalid),
    .axil_bready        (axil_bready),
    .axil_bresp         (axil_bresp),
    .axil_arvalid       (axil_arvalid),
    .axil_arready       (axil_arready),
    .axil_araddr        (axil_araddr),
    .axil_rvalid        (axil_rvalid),
    .axil_rready        (axil_rready),
    .axil_rdata         (axil_rdata),
    .axil_rresp         (axil_rresp),
    .status             (status),
    .mode               (mode),
    .restart_toggle     (restart_toggle),
    .clear_error_toggle (clear_error_toggle)
  );

endmodule
