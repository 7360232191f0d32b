// ============================================================================
// ouzel_sine_interp_head.sv   Table read and partial interpolation tree
// ============================================================================

// T[i] * 1024 + 512 + delta * f, reduced from seven rows to four.
module ouzel_sine_interp_head #(
  parameter int W = 26
) (
  input  logic [6:0]        index,
  input  logic [9:0]        frac,
  output logic [3:0][W-1:0] reduced
);

  // ---------------------------------------------------------------------------
  // Table
  // ---------------------------------------------------------------------------
  logic [14:0] base;
  logic [9:0]  delta;

  ouzel_sine_rom u_rom (
    .index (index),
    .base  (base),
    .delta (delta)
  );

  // ---------------------------------------------------------------------------
  // Partial products of delta * f
  // ---------------------------------------------------------------------------
  logic [5:0]        neg;
  logic [5:0]        one;
  logic [5:0]        two;
  logic [5:0][W-1:0] product_rows;
  logic [W-1:0]      base_row;
  logic              unused_neg_last;

  ouzel_booth_enc #(.WIDTH(12)) u_digits (
    .multiplier ({2'b00, frac}),
    .invert     (1'b0),
    .neg        (neg),
    .one        (one),
    .two        (two)
  );

  ouzel_booth_pp #(.XW(11), .DIGITS(6), .W(W)) u_rows (
    .multiplicand ({1'b0, delta}),
    .neg          (neg),
    .one          (one),
    .two          (two),
    .rows         (product_rows),
    .neg_last     (unused_neg_last)
  );

  // T * 1024 with the rounding half below it. The last digit of the
  // zero-extended fraction is never negative.
  assign base_row = W'({base, 10'h200});

  // ---------------------------------------------------------------------------
  // Two 3:2 levels
  // ---------------------------------------------------------------------------
  logic [4:0][W-1:0] level_one;

  ouzel_csa_level #(.ROWS(7), .W(W)) u_level_one (
    .rows    ({base_row, product_rows}),
    .reduced (level_one)
  );

  ouzel_csa_level #(.ROWS(5), .W(W)) u_level_two (
    .rows    (level_one),
    .reduced (reduced)
  );

endmodule
