// ============================================================================
// fakeram_256x64.v   Behavioural SRAM model for the project's own simulations
// ============================================================================

module fakeram_256x64 (
  output reg  [64-1:0] rd_out,
  input       [7:0]    addr_in,
  input                we_in,
  input       [64-1:0] wd_in,
  input                clk,
  input                ce_in
);

  reg [64-1:0] mem [0:255];

  // A write replaces the word; the read port gives the old word and is
  // unknown after a cycle with ce low, as the kit view's timing model assumes.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
