// ============================================================================
// ouzel_project_place.sv   Coordinate carry-propagate add and clamp
// ============================================================================

module ouzel_project_place (
  input  logic [36:0] sum,
  input  logic [36:0] carry,
  input  logic [16:0] limit,
  output logic [16:0] coord
);

  logic [18:0] placed;

  assign placed = 19'((sum + carry) >> 18);

  always_comb begin
    if (placed[18])
      coord = 17'd0;
    else if (placed[17:0] > {1'b0, limit})
      coord = limit;
    else
      coord = placed[16:0];
  end

endmodule
