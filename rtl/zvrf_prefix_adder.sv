module zvrf_prefix_adder #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  function automatic int levels_for(input int width);
    int count;
    count = 0;
    while ((1 << count) < width)
      count++;
    return count;
  endfunction

  localparam int LEVELS = levels_for(WIDTH);
  localparam int STAGES = 2 * LEVELS - 1;

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] group_generate [STAGES+1];
  logic [WIDTH-1:0] group_propagate [STAGES+1];

  assign half_sum = a ^ b;

  // carry in is folded into bit 0
  assign group_generate[0] = (a & b) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};
  assign group_propagate[0] = half_sum;

  // brent-kung tree, up the levels and back down
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    localparam int DISTANCE = (stage <= LEVELS) ? (1 << (stage - 1)) : (1 << (STAGES - stage));
    localparam int FIRST = (stage <= LEVELS) ? (2 * DISTANCE - 1) : (3 * DISTANCE - 1);

    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if ((position >= FIRST) && ((position - FIRST) % (2 * DISTANCE) == 0)) begin : g_merge
        assign group_generate[stage][position] = group_generate[stage-1][position] | (group_propagate[stage-1][position] & group_generate[stage-1][position-DISTANCE]);
        assign group_propagate[stage][position] = group_propagate[stage-1][position] & group_propagate[stage-1][position-DISTANCE];
      end else begin : g_pass
        assign group_generate[stage][position] = group_generate[stage-1][position];
        assign group_propagate[stage][position] = group_propagate[stage-1][position];
      end
    end
  end

  assign sum = half_sum ^ {group_generate[STAGES][WIDTH-2:0], carry_in};

endmodule
