module zvrf_round (
  input  logic [19:0] value,
  input  logic [2:0]  shift,
  output logic [15:0] result
);

  logic [2:0]  amount;
  logic [23:0] extended;
  logic [19:0] shifted;
  logic [4:0]  guarded;
  logic        round_up;
  logic [19:0] rounded;
  logic        over;
  logic        under;

  // codes 5 to 7 act as 4
  assign amount = (shift > 3'd4) ? 3'd4 : shift;

  // floor((a + 2^(s-1)) / 2^s) is (a >>> s) plus bit s-1 of a
  assign extended = {{4{value[19]}}, value};
  assign shifted = 20'(extended >> amount);
  assign guarded = {value[3:0], 1'b0};
  assign round_up = guarded[amount];
  assign rounded = shifted + {19'd0, round_up};

  // saturate
  assign over = ~rounded[19] & (|rounded[18:15]);
  assign under = rounded[19] & ~(&rounded[18:15]);
  assign result = over ? 16'h7FFF : (under ? 16'h8000 : rounded[15:0]);

endmodule
