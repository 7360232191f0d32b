// ============================================================================
// fakeram7_256x32.sv   Seam table macro model for the unit tests
// ============================================================================

// A read returns the word in the cycle after an edge with ce high and we
// low. After any other edge the output is a poison pattern, which stands in
// for the unknown value of the kit model, so a late capture shows up.
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [256];
  logic [31:0] poison;

  always_ff @(posedge clk) begin
    poison <= {poison[30:0], poison[31] ^ poison[21] ^ poison[1] ^ poison[0]} ^ 32'h5a5a_0f0f;
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
    else
      rd_out <= poison;
  end

endmodule
