// ============================================================================
// ouzel_horner_round.sv   Horner carry-propagate add, shift and sat20
// ============================================================================

module ouzel_horner_round (
  input  logic [36:0] sum,
  input  logic [36:0] carry,
  output logic [19:0] acc
);

  logic [21:0] shifted;
  logic        high;
  logic        low;

  assign shifted = 22'((sum + carry) >> 15);
  assign high    = ~shifted[21] & (shifted[20:19] != 2'b00);
  assign low     = shifted[21] & (shifted[20:19] != 2'b11);

  always_comb begin
    if (high)
      acc = 20'h7ffff;
    else if (low)
      acc = 20'h80000;
    else
      acc = shifted[19:0];
  end

endmodule
