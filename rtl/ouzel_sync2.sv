// ============================================================================
// ouzel_sync2.sv   Two-flop level synchronizer
// ============================================================================

module ouzel_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic sync_s1;
  logic sync_s2;

  // No reset, so that only the foreign signal reaches the first stage
  always_ff @(posedge clk) begin
    sync_s1 <= d;
    sync_s2 <= sync_s1;
  end

  assign q = sync_s2;

endmodule
