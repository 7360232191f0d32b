// ============================================================================
// ouzel_blend.sv   Seam blend, stage S
// ============================================================================

module ouzel_blend
  import ouzel_pkg::*;
(
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        run,

  // filtered pass from B2
  input  logic        b2_valid,
  input  logic [29:0] b2_pixel,
  input  logic [8:0]  b2_w,
  input  logic [1:0]  b2_kind,
  input  logic        b2_last,
  input  logic        b2_first,

  // blended pixel to the output register
  output logic        s_valid,
  output logic [29:0] s_pixel,
  output logic        s_last,
  output logic        s_first
);

  // ---------------------------------------------------------------------------
  // Channel blend, (w * a0 + (256 - w) * a1 + 128) >> 8
  // ---------------------------------------------------------------------------
  function automatic logic [9:0] mix(input logic [9:0] a0, input logic [9:0] a1, input logic [8:0] w);
    mix = 10'((18'(a0) * 18'(w) + 18'(a1) * 18'(10'd256 - 10'(w)) + 18'd128) >> 8);
  endfunction

  // ---------------------------------------------------------------------------
  // Stage clock
  // ---------------------------------------------------------------------------
  logic s_clk;

  ouzel_clock_gate u_gate_s (
    .clk     (clk),
    .enable  (run | ~rst_sync_n),
    .scan_en (scan_en),
    .gclk    (s_clk)
  );

  // ---------------------------------------------------------------------------
  // First pass hold and S register
  // ---------------------------------------------------------------------------
  logic        first_pass;
  logic [29:0] blend_s_lens0;
  logic        blend_s_valid;
  logic [29:0] blend_s_pixel;
  logic        blend_s_last;
  logic        blend_s_first;
  logic [29:0] mixed;

  assign first_pass = b2_valid & (b2_kind == KIND_FIRST);

  always_comb begin
    for (int c = 0; c < 3; c++)
      mixed[10*c +: 10] = mix(blend_s_lens0[10*c +: 10], b2_pixel[10*c +: 10], b2_w);
  end

  // the lens-0 result waits here for its second pass
  always_ff @(posedge s_clk) begin
    if (first_pass)
      blend_s_lens0 <= b2_pixel;
  end

  always_ff @(posedge s_clk) begin
    if (!rst_sync_n) begin
      blend_s_valid <= 1'b0;
      blend_s_last  <= 1'b0;
      blend_s_first <= 1'b0;
    end else begin
      blend_s_valid <= b2_valid & ~first_pass;
      blend_s_last  <= b2_last;
      blend_s_first <= b2_first;
    end
  end

  always_ff @(posedge s_clk) begin
    blend_s_pixel <= (b2_kind == KIND_SECOND) ? mixed : b2_pixel;
  end

  assign s_valid = blend_s_valid;
  assign s_pixel = blend_s_pixel;
  assign s_last  = blend_s_last;
  assign s_first = blend_s_first;

endmodule
