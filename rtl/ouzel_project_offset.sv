// ============================================================================
// ouzel_project_offset.sv   Image offset and centre to carry-save
// ============================================================================

// centre * 2^18 + bias + P * factor, or - P * factor with invert set. The +1
// of the last digit rides in the centre row at 2^14, where the bias leaves
// room for it.
module ouzel_project_offset (
  input  logic [19:0] poly,
  input  logic [15:0] factor,
  input  logic        invert,
  input  logic [16:0] centre,
  input  logic [17:0] bias,
  output logic [36:0] sum,
  output logic [36:0] carry
);

  logic [7:0]       neg;
  logic [7:0]       one;
  logic [7:0]       two;
  logic [7:0][36:0] rows;
  logic             last_digit;
  logic [36:0]      centre_row;

  ouzel_booth_enc #(.WIDTH(16)) u_digits (
    .multiplier (factor),
    .invert     (invert),
    .neg        (neg),
    .one        (one),
    .two        (two)
  );

  ouzel_booth_pp #(.XW(20), .DIGITS(8), .W(37)) u_rows (
    .multiplicand (poly),
    .neg          (neg),
    .one          (one),
    .two          (two),
    .rows         (rows),
    .neg_last     (last_digit)
  );

  assign centre_row = {2'b00, centre, bias + (18'(last_digit) << 14)};

  ouzel_csa_tree #(.ROWS(9), .W(37)) u_tree (
    .rows  ({centre_row, rows}),
    .sum   (sum),
    .carry (carry)
  );

endmodule
