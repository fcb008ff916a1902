module zvrf_pair_sum (
  input  logic [31:0] values,
  input  logic [3:0]  negate,
  output logic [10:0] sum,
  output logic        carry
);

  logic [10:0] term [4];
  logic [10:0] first_sum;
  logic [10:0] first_carry;
  logic [10:0] second_sum;
  logic [10:0] second_carry;

  // ones complement of the negated terms
  for (genvar index = 0; index < 4; index++) begin : g_term
    assign term[index] = {{3{values[8*index+7]}}, values[8*index +: 8]} ^ {11{negate[index]}};
  end

  // the +1 of three negated terms fills the free low bit of each carry vector and the carry in,
  // the fourth leaves as carry and is added by the accumulator
  assign first_sum = term[0] ^ term[1] ^ term[2];
  assign first_carry = {(term[0][9:0] & term[1][9:0]) | (term[0][9:0] & term[2][9:0]) | (term[1][9:0] & term[2][9:0]), negate[0]};
  assign second_sum = first_sum ^ first_carry ^ term[3];
  assign second_carry = {(first_sum[9:0] & first_carry[9:0]) | (first_sum[9:0] & term[3][9:0]) | (first_carry[9:0] & term[3][9:0]), negate[1]};

  zvrf_prefix_adder #(
    .WIDTH (11)
  ) u_add (
    .a        (second_sum),
    .b        (second_carry),
    .carry_in (negate[2]),
    .sum      (sum)
  );

  assign carry = negate[3];

endmodule
