// ============================================================================
// ouzel_booth_pp.sv   Radix-4 Booth partial-product rows
// ============================================================================

// Each row holds its partial product in ones' complement, and the +1 of a
// negative digit sits in the free low bits of the next row. The sign
// extension is folded into prefix bits (~s s s on row 0, 1 ~s on the others,
// and ones above the last row), so no correction row is needed. The +1 of
// the last digit is left to the caller as neg_last, of weight 4^(DIGITS-1).
module ouzel_booth_pp #(
  parameter int XW     = 16,
  parameter int DIGITS = 8,
  parameter int W      = 33
) (
  input  logic [XW-1:0]            multiplicand,
  input  logic [DIGITS-1:0]        neg,
  input  logic [DIGITS-1:0]        one,
  input  logic [DIGITS-1:0]        two,
  output logic [DIGITS-1:0][W-1:0] rows,
  output logic                     neg_last
);

  localparam int TOP = XW + 2 * DIGITS;

  // ones from the top of the last row to the top of the sum
  function automatic logic [W-1:0] top_ones();
    logic [W-1:0] ones;
    ones = '0;
    for (int b = TOP; b < W; b++)
      ones[b] = 1'b1;
    return ones;
  endfunction

  localparam logic [W-1:0] TOP_ONES = top_ones();

  // ---------------------------------------------------------------------------
  // Multiples
  // ---------------------------------------------------------------------------
  logic [XW:0] single;
  logic [XW:0] double;

  assign single = {multiplicand[XW-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  // ---------------------------------------------------------------------------
  // Partial-product rows
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < DIGITS; i++) begin : row
    logic [XW:0]   product;
    logic [XW:0]   field;
    logic [XW+2:0] prefixed;
    logic [W-1:0]  placed;
    logic [W-1:0]  carry_in;
    logic [W-1:0]  extension;

    assign product = ({(XW+1){one[i]}} & single) | ({(XW+1){two[i]}} & double);
    assign field   = product ^ {(XW+1){neg[i]}};

    if (i == 0) begin : first
      assign prefixed = {~field[XW], field[XW], field};
      assign carry_in = '0;
    end else begin : next
      assign prefixed = {1'b0, 1'b1, ~field[XW], field[XW-1:0]};
      assign carry_in = W'(neg[i-1]) << (2 * i - 2);
    end

    if (i == DIGITS - 1) begin : last
      assign extension = TOP_ONES;
    end else begin : inner
      assign extension = '0;
    end

    assign placed  = W'(prefixed) << (2 * i);
    assign rows[i] = placed | carry_in | extension;
  end

  assign neg_last = neg[DIGITS-1];

endmodule
