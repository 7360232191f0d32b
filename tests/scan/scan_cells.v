// ============================================================================
// scan_cells.v   Sequential cell models for the scan shift bench
// ============================================================================

// Every register output changes CLOCK_TO_Q after its edge. The clock tree,
// the clock gates and all logic are zero delay, so a flop never sees its
// neighbour's new value at the same edge.

`timescale 1ns / 1ps

module scan_model_sdfh #(
  parameter real CLOCK_TO_Q = 0.02
) (
  input  CLK,
  input  D,
  input  SE,
  input  SI,
  output QN
);

  reg state;

  always @(posedge CLK) begin
    state <= #(CLOCK_TO_Q) ~(SE ? SI : D);
  end

  assign QN = state;

endmodule

module scan_model_dffasr #(
  parameter real CLOCK_TO_Q = 0.02
) (
  input  CLK,
  input  D,
  input  RESETN,
  input  SETN,
  output QN
);

  reg state;

  // clear (SETN) wins over preset (RESETN), as in the Liberty
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      state <= #(CLOCK_TO_Q) 1'b0;
    end else if (!RESETN) begin
      state <= #(CLOCK_TO_Q) 1'b1;
    end else begin
      state <= #(CLOCK_TO_Q) ~D;
    end
  end

  assign QN = state;

endmodule

module scan_model_icg (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
