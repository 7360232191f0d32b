// ============================================================================
// ouzel_horner_round.sv   Coefficient add, shift by 15 and sat20
// ============================================================================

// c * 2^15 + 2^14 joins the carry-save pair in one 3:2 level, so the
// single carry-propagate add gives floor((acc * u + 2^14) / 2^15) + c.
module ouzel_horner_round (
  input  logic [36:0] sum,
  input  logic [36:0] carry,
  input  logic [19:0] coef,
  output logic [19:0] acc
);

  logic [36:0]      coef_row;
  logic [1:0][36:0] pair;
  logic [21:0]      shifted;
  logic             high;
  logic             low;

  assign coef_row = {{2{coef[19]}}, coef, 15'h4000};

  ouzel_csa_level #(.ROWS(3), .W(37)) u_level (
    .rows    ({coef_row, carry, sum}),
    .reduced (pair)
  );

  assign shifted = 22'((pair[0] + pair[1]) >> 15);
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
