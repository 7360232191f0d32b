// ============================================================================
// DFFASRHQNx1_ASAP7_75t_R.v   Behavioural model, flop with async set/reset
// ============================================================================

// Inverting output. RESETN low forces QN high, SETN low forces QN low, and
// SETN wins when both are low, as in the cell's Liberty function.
module DFFASRHQNx1_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      RESETN,
  input      SETN,
  input      CLK
);

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= !D;
  end

endmodule
