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

  // idle inputs, sinks ready
  idle_dut #(.SINKS_READY(1'b1)) dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   ()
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
      check("op_ready", dut.op_ready, 1);
      check("smp_tready", dut.smp_tready, 1);
      check("sym_tvalid", dut.sym_tvalid, 1);
      check("sym_tlast", dut.sym_tlast, 1);
      check("sym_tid", dut.sym_tid, 3);
      check("axil_awready", dut.axil_awready, 1);
      check("axil_wready", dut.axil_wready, 1);
      check("axil_bvalid", dut.axil_bvalid, 1);
      check("axil_bresp", dut.axil_bresp, 2);
      check("axil_arready", dut.axil_arready, 1);
      check("axil_rvalid", dut.axil_rvalid, 1);
      check("axil_rresp", dut.axil_rresp, 2);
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
