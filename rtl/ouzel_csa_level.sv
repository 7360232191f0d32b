// ============================================================================
// ouzel_csa_level.sv   One level of 3:2 carry-save compression
// ============================================================================

module ouzel_csa_level #(
  parameter int ROWS = 8,
  parameter int W    = 26,
  parameter int OUT  = 2 * (ROWS / 3) + ROWS % 3
) (
  input  logic [ROWS-1:0][W-1:0] rows,
  output logic [OUT-1:0][W-1:0]  reduced
);

  localparam int GROUPS = ROWS / 3;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic [W-1:0] a;
    logic [W-1:0] b;
    logic [W-1:0] c;
    logic [W-2:0] majority;

    assign a              = rows[3*g];
    assign b              = rows[3*g+1];
    assign c              = rows[3*g+2];
    assign majority       = (a[W-2:0] & b[W-2:0]) | (a[W-2:0] & c[W-2:0]) | (b[W-2:0] & c[W-2:0]);
    assign reduced[2*g]   = a ^ b ^ c;
    assign reduced[2*g+1] = {majority, 1'b0};
  end

  for (genvar r = 0; r < ROWS % 3; r++) begin : pass
    assign reduced[2*GROUPS+r] = rows[3*GROUPS+r];
  end

endmodule
