module zvrf_cfg #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_early_n,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  input  logic [31:0] status,
  output logic        mode,
  output logic        restart_toggle,
  output logic        clear_error_toggle
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_SMP_CFG = 12'h004;
  localparam logic [11:0] ADDRESS_CMD = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_SCRATCH = 12'h010;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] ID = {16'h5A56, 8'h01, 8'(LANES)};

  logic        write_ready;
  logic        write_response;
  logic        read_ready;
  logic        read_response;
  logic        write_fire;
  logic        read_fire;
  logic        write_known;
  logic        read_known;
  logic        read_next;
  logic [31:0] scratch;
  logic [31:0] read_value;

  assign axil_awready = write_ready & rst_early_n;
  assign axil_wready = write_ready & rst_early_n;
  assign axil_bvalid = write_response & rst_early_n;
  assign axil_arready = read_ready & rst_early_n;
  assign axil_rvalid = read_response & rst_early_n;

  // a write is taken with address and data together
  assign write_fire = axil_awready & axil_awvalid & axil_wvalid;
  assign read_fire = axil_arready & axil_arvalid;
  assign write_known = (axil_awaddr == ADDRESS_ID) | (axil_awaddr == ADDRESS_SMP_CFG) | (axil_awaddr == ADDRESS_CMD) | (axil_awaddr == ADDRESS_STATUS) | (axil_awaddr == ADDRESS_SCRATCH);
  assign read_known = (axil_araddr == ADDRESS_ID) | (axil_araddr == ADDRESS_SMP_CFG) | (axil_araddr == ADDRESS_CMD) | (axil_araddr == ADDRESS_STATUS) | (axil_araddr == ADDRESS_SCRATCH);
  assign read_next = read_fire | (read_response & ~(axil_rvalid & axil_rready));

  always_comb begin
    case (axil_araddr)
      ADDRESS_ID: read_value = ID;
      ADDRESS_SMP_CFG: read_value = {31'd0, mode};
      ADDRESS_STATUS: read_value = status;
      ADDRESS_SCRATCH: read_value = scratch;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
      axil_bresp <= OKAY;
      read_ready <= 1'b0;
      read_response <= 1'b0;
      axil_rresp <= OKAY;
    end else begin
      write_ready <= axil_awvalid & axil_wvalid & ~write_ready & ~write_response;
      write_response <= write_fire | (write_response & ~(axil_bvalid & axil_bready));
      axil_bresp <= write_fire ? (write_known ? OKAY : SLVERR) : axil_bresp;
      read_ready <= ~read_next;
      read_response <= read_next;
      axil_rresp <= read_fire ? (read_known ? OKAY : SLVERR) : axil_rresp;
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire)
      axil_rdata <= read_value;
  end

  // registers
  // a command flips its toggle, which the core compares with its own copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= 1'b0;
      scratch <= 32'd0;
      restart_toggle <= 1'b0;
      clear_error_toggle <= 1'b0;
    end else if (write_fire) begin
      mode <= (axil_awaddr == ADDRESS_SMP_CFG) ? axil_wdata[0] : mode;
      scratch <= (axil_awaddr == ADDRESS_SCRATCH) ? axil_wdata : scratch;
      restart_toggle <= restart_toggle ^ ((axil_awaddr == ADDRESS_CMD) & axil_wdata[0]);
      clear_error_toggle <= clear_error_toggle ^ ((axil_awaddr == ADDRESS_CMD) & axil_wdata[1]);
    end
  end

endmodule
