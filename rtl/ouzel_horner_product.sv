// ============================================================================
// ouzel_horner_product.sv   Horner product acc * u to carry-save
// ============================================================================

// u arrives as the Booth digits of {1'b0, u}, whose last digit is never
// negative, so it has no +1.
module ouzel_horner_product (
  input  logic [19:0] acc,
  input  logic [7:0]  u_neg,
  input  logic [8:0]  u_one,
  input  logic [8:0]  u_two,
  output logic [36:0] sum,
  output logic [36:0] carry
);

  logic [8:0][36:0] rows;
  logic             unused_neg_last;

  ouzel_booth_pp #(.XW(20), .DIGITS(9), .W(37)) u_rows (
    .multiplicand (acc),
    .neg          ({1'b0, u_neg}),
    .one          (u_one),
    .two          (u_two),
    .rows         (rows),
    .neg_last     (unused_neg_last)
  );

  ouzel_csa_tree #(.ROWS(9), .W(37)) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
