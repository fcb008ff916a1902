`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CYCLES = 1024;
  parameter int PATTERN = 64;
  localparam int CHAINS = 16;
  localparam logic [7:0] MARKER = 8'b11101000;

  // The clock starts high so that the clock gate latches open before the first rising edge.
  logic        clk = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // both clocks at the shift period, functional inputs idle, sinks not ready
  idle_dut #(.SINKS_READY(1'b0)) dut (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .cfg_clk    (clk),
    .cfg_rst_n  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #5 clk = ~clk;

  // marker, then 0011 repeating, then zeros
  function automatic logic pattern_bit(input int index);
    if (index < 8)
      return MARKER[7 - index];
    if (index < PATTERN)
      return ((index - 8) % 4) >= 2;
    return 1'b0;
  endfunction

  // bit k of a stream is scan_out after k rising edges
  logic [CYCLES:0] streams [CHAINS];

  int start;
  int found;
  int same;
  int opposite;
  int unknown_cycles;

  initial begin
    scan_in = {16{pattern_bit(0)}};
    @(negedge clk);
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++)
        streams[chain][cycle] = scan_out[chain];
      scan_in = {16{pattern_bit(cycle)}};
    end

    // the first cycle at which the whole pattern arrives is the length of the chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = 0;
      for (start = 1; start + PATTERN - 1 <= CYCLES && !found; start++) begin
        same = 1;
        opposite = 1;
        for (int bit_index = 0; bit_index < PATTERN && (same || opposite); bit_index++) begin
          if (streams[chain][start + bit_index] !== pattern_bit(bit_index))
            same = 0;
          if (streams[chain][start + bit_index] !== ~pattern_bit(bit_index))
            opposite = 0;
        end
        if (same || opposite) begin
          $display("scan_shift: chain %0d shifted %0d inverted %0d", chain, start, opposite);
          found = 1;
        end
      end
      if (!found) begin
        unknown_cycles = 0;
        for (int cycle = 1; cycle <= CYCLES; cycle++)
          if (streams[chain][cycle] !== 1'b0 && streams[chain][cycle] !== 1'b1)
            unknown_cycles++;
        $display("scan_shift: chain %0d no pattern in %0d cycles, %0d of them unknown", chain, CYCLES, unknown_cycles);
      end
    end
    $display("scan_shift: done");
    $finish;
  end

endmodule
