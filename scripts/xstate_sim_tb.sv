`timescale 1ns / 1ps

module xstate_sim_tb;

  localparam int RESET_CYCLES = 16;
  localparam int ACT_CYCLES = 8;
  localparam int RUN_CYCLES = 40;
  localparam int REPORT_LIMIT = 20;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  wire         op_ready;
  wire         smp_tready;
  wire         sym_tvalid;
  wire [255:0] sym_tdata;
  wire         sym_tlast;
  wire [2:0]   sym_tid;
  wire         axil_awready;
  wire         axil_wready;
  wire         axil_bvalid;
  wire [1:0]   axil_bresp;
  wire         axil_arready;
  wire         axil_rvalid;
  wire [31:0]  axil_rdata;
  wire [1:0]   axil_rresp;
  wire [15:0]  scan_out;

  // idle inputs, sinks ready
  zinnia_vrf dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .op_valid     (1'b0),
    .op_ready     (op_ready),
    .op_data      (64'd0),
    .smp_tvalid   (1'b0),
    .smp_tready   (smp_tready),
    .smp_tdata    (256'd0),
    .sym_tvalid   (sym_tvalid),
    .sym_tready   (1'b1),
    .sym_tdata    (sym_tdata),
    .sym_tlast    (sym_tlast),
    .sym_tid      (sym_tid),
    .axil_awvalid (1'b0),
    .axil_awready (axil_awready),
    .axil_awaddr  (12'd0),
    .axil_wvalid  (1'b0),
    .axil_wready  (axil_wready),
    .axil_wdata   (32'd0),
    .axil_wstrb   (4'd0),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b1),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (1'b0),
    .axil_arready (axil_arready),
    .axil_araddr  (12'd0),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b1),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // cfg_clk rises with every other core_clk edge
  initial forever begin
    #0.5;
    core_clk = 1'b1;
    cfg_clk = ~cfg_clk;
    #0.5;
    core_clk = 1'b0;
  end

  int cycles = 0;
  int unknown_cycles = 0;
  int unknown_values = 0;
  int previous;

  task automatic check(input string name, input logic [3:0] value, input int width);
    string bits;
    if (^value === 1'bx) begin
      bits = "";
      for (int bit_index = width - 1; bit_index >= 0; bit_index--)
        bits = {bits, $sformatf("%b", value[bit_index])};
      if (unknown_values < REPORT_LIMIT)
        $display("xstate: %0.1f ns %s is %s", $realtime, name, bits);
      unknown_values++;
    end
  endtask

  // from a few cycles after the resets are asserted until well after their release
  initial begin
    repeat (ACT_CYCLES) @(negedge core_clk);
    for (int cycle = ACT_CYCLES; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      if (cycle == RESET_CYCLES) begin
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
      end
      previous = unknown_values;
      check("op_ready", op_ready, 1);
      check("smp_tready", smp_tready, 1);
      check("sym_tvalid", sym_tvalid, 1);
      check("sym_tlast", sym_tlast, 1);
      check("sym_tid", sym_tid, 3);
      check("axil_awready", axil_awready, 1);
      check("axil_wready", axil_wready, 1);
      check("axil_bvalid", axil_bvalid, 1);
      check("axil_bresp", axil_bresp, 2);
      check("axil_arready", axil_arready, 1);
      check("axil_rvalid", axil_rvalid, 1);
      check("axil_rresp", axil_rresp, 2);
      if (unknown_values != previous)
        unknown_cycles++;
      cycles++;
      @(negedge core_clk);
    end
    $display("xstate: %0d cycles checked, %0d with an unknown control output, %0d unknown values",
             cycles, unknown_cycles, unknown_values);
    $finish;
  end

endmodule
