// ============================================================================
// ouzel_bilinear.sv   Bilinear filter, stages B1 and B2
// ============================================================================

module ouzel_bilinear (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic [1:0]  run,

  // window from the cache D stage
  input  logic        d_valid,
  input  logic [29:0] d_p00,
  input  logic [29:0] d_p10,
  input  logic [29:0] d_p01,
  input  logic [29:0] d_p11,
  input  logic [4:0]  d_fx,
  input  logic [4:0]  d_fy,
  input  logic [8:0]  d_w,
  input  logic [1:0]  d_kind,
  input  logic        d_last,
  input  logic        d_first,

  // filtered pass to blend
  output logic        b2_valid,
  output logic [29:0] b2_pixel,
  output logic [8:0]  b2_w,
  output logic [1:0]  b2_kind,
  output logic        b2_last,
  output logic        b2_first
);

  // ---------------------------------------------------------------------------
  // Channel interpolation, (a * (32 - f) + b * f + 16) >> 5
  // ---------------------------------------------------------------------------
  function automatic logic [9:0] lerp(input logic [9:0] a, input logic [9:0] b, input logic [4:0] f);
    lerp = 10'((15'(a) * 15'(6'd32 - 6'(f)) + 15'(b) * 15'(f) + 15'd16) >> 5);
  endfunction

  function automatic logic [29:0] lerp_pixel(input logic [29:0] a, input logic [29:0] b, input logic [4:0] f);
    for (int c = 0; c < 3; c++)
      lerp_pixel[10*c +: 10] = lerp(a[10*c +: 10], b[10*c +: 10], f);
  endfunction

  // ---------------------------------------------------------------------------
  // Stage clocks
  // ---------------------------------------------------------------------------
  logic b1_clk;
  logic b2_clk;

  ouzel_clock_gate u_gate_b1 (
    .clk     (clk),
    .enable  (run[0] | ~rst_sync_n),
    .scan_en (scan_en),
    .gclk    (b1_clk)
  );

  ouzel_clock_gate u_gate_b2 (
    .clk     (clk),
    .enable  (run[1] | ~rst_sync_n),
    .scan_en (scan_en),
    .gclk    (b2_clk)
  );

  // ---------------------------------------------------------------------------
  // B1, horizontal
  // ---------------------------------------------------------------------------
  logic        bilinear_b1_valid;
  logic [29:0] bilinear_b1_top;
  logic [29:0] bilinear_b1_bot;
  logic [4:0]  bilinear_b1_fy;
  logic [8:0]  bilinear_b1_w;
  logic [1:0]  bilinear_b1_kind;
  logic        bilinear_b1_last;
  logic        bilinear_b1_first;

  always_ff @(posedge b1_clk) begin
    if (!rst_sync_n) begin
      bilinear_b1_valid <= 1'b0;
      bilinear_b1_kind  <= 2'd0;
      bilinear_b1_last  <= 1'b0;
      bilinear_b1_first <= 1'b0;
    end else begin
      bilinear_b1_valid <= d_valid;
      bilinear_b1_kind  <= d_kind;
      bilinear_b1_last  <= d_last;
      bilinear_b1_first <= d_first;
    end
  end

  always_ff @(posedge b1_clk) begin
    bilinear_b1_top <= lerp_pixel(d_p00, d_p10, d_fx);
    bilinear_b1_bot <= lerp_pixel(d_p01, d_p11, d_fx);
    bilinear_b1_fy  <= d_fy;
    bilinear_b1_w   <= d_w;
  end

  // ---------------------------------------------------------------------------
  // B2, vertical
  // ---------------------------------------------------------------------------
  logic        bilinear_b2_valid;
  logic [29:0] bilinear_b2_pixel;
  logic [8:0]  bilinear_b2_w;
  logic [1:0]  bilinear_b2_kind;
  logic        bilinear_b2_last;
  logic        bilinear_b2_first;

  always_ff @(posedge b2_clk) begin
    if (!rst_sync_n) begin
      bilinear_b2_valid <= 1'b0;
      bilinear_b2_kind  <= 2'd0;
      bilinear_b2_last  <= 1'b0;
      bilinear_b2_first <= 1'b0;
    end else begin
      bilinear_b2_valid <= bilinear_b1_valid;
      bilinear_b2_kind  <= bilinear_b1_kind;
      bilinear_b2_last  <= bilinear_b1_last;
      bilinear_b2_first <= bilinear_b1_first;
    end
  end

  always_ff @(posedge b2_clk) begin
    bilinear_b2_pixel <= lerp_pixel(bilinear_b1_top, bilinear_b1_bot, bilinear_b1_fy);
    bilinear_b2_w     <= bilinear_b1_w;
  end

  assign b2_valid = bilinear_b2_valid;
  assign b2_pixel = bilinear_b2_pixel;
  assign b2_w     = bilinear_b2_w;
  assign b2_kind  = bilinear_b2_kind;
  assign b2_last  = bilinear_b2_last;
  assign b2_first = bilinear_b2_first;

endmodule
