`timescale 1ns / 1ps

// zinnia_vrf with its functional inputs idle, for the testbenches of the own checks (scan shift, four-state reset).
// The ready inputs of the symbol and AXI4-Lite response sinks are tied to SINKS_READY. The outputs other than
// scan_out are wires of this module, which a testbench reads by their hierarchical names (dut.op_ready).
module idle_dut #(
  parameter logic SINKS_READY = 1'b0
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output wire  [15:0] scan_out
);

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

  zinnia_vrf u_zinnia_vrf (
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
    .sym_tready   (SINKS_READY),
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
    .axil_bready  (SINKS_READY),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (1'b0),
    .axil_arready (axil_arready),
    .axil_araddr  (12'd0),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (SINKS_READY),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
