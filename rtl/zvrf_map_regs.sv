module zvrf_map_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  read_select_source,
  input  logic [3:0]  read_select_offset,
  input  logic [3:0]  read_select_destination,
  output logic [71:0] read_source,
  output logic [71:0] read_offset,
  output logic [71:0] read_destination,
  input  logic        write_enable,
  input  logic [3:0]  write_select,
  input  logic [7:0]  write_pointers,
  input  logic [71:0] write_data
);

  logic [1151:0] maps;

  // one clock gate per pointer
  for (genvar map = 0; map < 16; map++) begin : g_map
    for (genvar pointer = 0; pointer < 8; pointer++) begin : g_pointer
      logic       pointer_clk;
      logic [8:0] value;

      zvrf_clock_gate u_gate (
        .clk       (clk),
        .enable    ((write_enable & (write_select == 4'(map)) & write_pointers[pointer]) | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (pointer_clk)
      );

      always_ff @(posedge pointer_clk) begin
        if (!rst_n)
          value <= 9'd0;
        else
          value <= write_data[9*pointer +: 9];
      end

      assign maps[72*map+9*pointer +: 9] = value;
    end
  end

  assign read_source = maps[72*read_select_source +: 72];
  assign read_offset = maps[72*read_select_offset +: 72];
  assign read_destination = maps[72*read_select_destination +: 72];

endmodule
