// ============================================================================
// ouzel_csa_tree.sv   Carry-save reduction of rows to a pair
// ============================================================================

// Rows are taken in groups of three from the front at every level, and the
// remainder passes down unchanged, so sparse rows placed last join late.
module ouzel_csa_tree #(
  parameter int ROWS = 9,
  parameter int W    = 37
) (
  input  logic [ROWS-1:0][W-1:0] rows,
  output logic [W-1:0]           sum,
  output logic [W-1:0]           carry
);

  // ---------------------------------------------------------------------------
  // Level sizes
  // ---------------------------------------------------------------------------
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = 2 * (count / 3) + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // ---------------------------------------------------------------------------
  // 3:2 levels
  // ---------------------------------------------------------------------------
  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int COUNT = rows_at(l);

    logic [COUNT-1:0][W-1:0] vec;

    if (l == 0) begin : source
      assign vec = rows;
    end else begin : reduce
      localparam int ABOVE  = rows_at(l - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : group
        logic [W-1:0] a;
        logic [W-1:0] b;
        logic [W-1:0] c;
        logic [W-2:0] majority;

        assign a            = level[l-1].vec[3*g];
        assign b            = level[l-1].vec[3*g+1];
        assign c            = level[l-1].vec[3*g+2];
        assign majority     = (a[W-2:0] & b[W-2:0]) | (a[W-2:0] & c[W-2:0]) | (b[W-2:0] & c[W-2:0]);
        assign vec[2*g]     = a ^ b ^ c;
        assign vec[2*g+1]   = {majority, 1'b0};
      end

      for (genvar r = 0; r < ABOVE % 3; r++) begin : pass
        assign vec[2*GROUPS+r] = level[l-1].vec[3*GROUPS+r];
      end
    end
  end

  assign sum   = level[LEVELS].vec[0];
  assign carry = level[LEVELS].vec[1];

endmodule
