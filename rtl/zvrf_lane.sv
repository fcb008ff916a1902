module zvrf_lane (
  input  logic        pair_clk,
  input  logic        accumulator_clk,
  input  logic        rst_n,
  input  logic [31:0] chips,
  input  logic [3:0]  code,
  input  logic        clear,
  output logic [19:0] accumulator_i,
  output logic [19:0] accumulator_q
);

  logic [31:0] values;
  logic [3:0]  negate_i;
  logic [3:0]  negate_q;
  logic [10:0] pair_i_next;
  logic [10:0] pair_q_next;
  logic        carry_i_next;
  logic        carry_q_next;
  logic [10:0] pair_i;
  logic [10:0] pair_q;
  logic        carry_i;
  logic        carry_q;
  logic [19:0] base_i;
  logic [19:0] base_q;
  logic [19:0] accumulator_i_next;
  logic [19:0] accumulator_q_next;

  // terms in the order I0, Q0, I1, Q1
  assign values = {chips[31:24], chips[23:16], chips[15:8], chips[7:0]};

  // code bit 2c is the sign of cr, bit 2c+1 the sign of ci
  // real part cr*I - ci*Q, imaginary part ci*I + cr*Q
  assign negate_i = {~code[3], code[2], ~code[1], code[0]};
  assign negate_q = {code[2], code[3], code[0], code[1]};

  zvrf_pair_sum u_pair_i (
    .values (values),
    .negate (negate_i),
    .sum    (pair_i_next),
    .carry  (carry_i_next)
  );

  zvrf_pair_sum u_pair_q (
    .values (values),
    .negate (negate_q),
    .sum    (pair_q_next),
    .carry  (carry_q_next)
  );

  // r4
  always_ff @(posedge pair_clk) begin
    pair_i <= pair_i_next;
    pair_q <= pair_q_next;
    carry_i <= carry_i_next;
    carry_q <= carry_q_next;
  end

  // accumulate
  assign base_i = clear ? 20'd0 : accumulator_i;
  assign base_q = clear ? 20'd0 : accumulator_q;

  zvrf_prefix_adder #(
    .WIDTH (20)
  ) u_accumulate_i (
    .a        (base_i),
    .b        ({{9{pair_i[10]}}, pair_i}),
    .carry_in (carry_i),
    .sum      (accumulator_i_next)
  );

  zvrf_prefix_adder #(
    .WIDTH (20)
  ) u_accumulate_q (
    .a        (base_q),
    .b        ({{9{pair_q[10]}}, pair_q}),
    .carry_in (carry_q),
    .sum      (accumulator_q_next)
  );

  always_ff @(posedge accumulator_clk) begin
    if (!rst_n) begin
      accumulator_i <= 20'd0;
      accumulator_q <= 20'd0;
    end else begin
      accumulator_i <= accumulator_i_next;
      accumulator_q <= accumulator_q_next;
    end
  end

endmodule
