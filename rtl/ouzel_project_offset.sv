// ============================================================================
// ouzel_project_offset.sv   Image offset and centre to carry-save
// ============================================================================

// centre * 2^18 + bias + P * factor, with the factor given as its Booth
// digits (inverted for - P * factor). The +1 of the last digit rides in the
// centre row at 2^14, where the bias leaves room for it.
module ouzel_project_offset (
  input  logic [1:0][19:0] poly,
  input  logic [7:0]  neg,
  input  logic [7:0]  one,
  input  logic [7:0]  two,
  input  logic [16:0] centre,
  input  logic [17:0] bias,
  output logic [36:0] sum,
  output logic [36:0] carry
);

  logic [7:0][36:0] rows;
  logic [7:0][36:0] rows_low;
  logic [7:0][36:0] rows_high;
  logic             unused_neg_low;
  logic             last_digit;
  logic [36:0]      centre_row;

  // Rows 0 to 3 are formed from poly[0] and rows 4 to 7 from poly[1], two
  // copies of one accumulator. Each instance keeps only its own rows after
  // synthesis, so each copy steers half of the partial products.
  ouzel_booth_pp #(.XW(20), .DIGITS(8), .W(37)) u_rows_low (
    .multiplicand (poly[0]),
    .neg          (neg),
    .one          (one),
    .two          (two),
    .rows         (rows_low),
    .neg_last     (unused_neg_low)
  );

  ouzel_booth_pp #(.XW(20), .DIGITS(8), .W(37)) u_rows_high (
    .multiplicand (poly[1]),
    .neg          (neg),
    .one          (one),
    .two          (two),
    .rows         (rows_high),
    .neg_last     (last_digit)
  );

  assign rows = {rows_high[7:4], rows_low[3:0]};

  assign centre_row = {2'b00, centre, bias + (18'(last_digit) << 14)};

  ouzel_csa_tree #(.ROWS(9), .W(37)) u_tree (
    .rows  ({centre_row, rows}),
    .sum   (sum),
    .carry (carry)
  );

endmodule
