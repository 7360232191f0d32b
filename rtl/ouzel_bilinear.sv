// ============================================================================
// ouzel_bilinear.sv   Bilinear filter, stages B1 and B2
// ============================================================================

module ouzel_bilinear (
  input  logic                 clk,
  input  logic                 rst_sync_n,
  input  logic                 scan_en,
  input  logic [1:0]           run,

  // window from the cache D stage
  input  logic                 d_valid,
  input  logic [29:0]          d_p00,
  input  logic [29:0]          d_p10,
  input  logic [29:0]          d_p01,
  input  logic [29:0]          d_p11,
  input  logic [4:0]           d_fx,
  input  logic [4:0]           d_fy,
  input  logic [8:0]           d_w,
  input  logic [1:0]           d_kind,
  input  logic                 d_last,
  input  logic                 d_first,

  // filtered pass to blend
  output logic                 b2_valid,
  output logic [29:0]          b2_pixel,
  output logic [1:0]           b2_kind,
  output logic                 b2_last,
  output logic                 b2_first,

  // blend row selects, one copy per channel and half
  output logic [2:0][1:0][7:0] b2_row_select,
  output logic [2:0][1:0]      b2_base_select
);

  // ---------------------------------------------------------------------------
  // Channel interpolation, (a * (32 - f) + b * f + 16) >> 5
  // ---------------------------------------------------------------------------
  // Written as a plus the sum over i < 5 of 2^i (f[i] ? b : a), so the
  // weights select rows of a carry-save tree instead of feeding a multiplier.
  function automatic logic [29:0] compress(input logic [14:0] x, input logic [14:0] y, input logic [14:0] z);
    logic [14:0] sum;
    logic [14:0] carry;
    sum      = x ^ y ^ z;
    carry    = ((x & y) | (x & z) | (y & z)) << 1;
    compress = {carry, sum};
  endfunction

  // f comes in two copies, one for each half of the channel
  function automatic logic [9:0] lerp(input logic [9:0] a, input logic [9:0] b, input logic [1:0][4:0] f);
    logic [14:0] row [6];
    logic [29:0] l1a;
    logic [29:0] l1b;
    logic [29:0] l2;
    logic [29:0] l3;
    logic [4:0]  low;
    logic [4:0]  high;
    low  = f[0];
    high = f[1];
    for (int i = 0; i < 5; i++)
      row[i] = 15'({high[i] ? b[9:5] : a[9:5], low[i] ? b[4:0] : a[4:0]}) << i;
    row[5] = 15'(a);

    l1a  = compress(row[0], row[1], row[2]);
    l1b  = compress(row[3], row[4], row[5]);
    l2   = compress(l1a[14:0], l1a[29:15], l1b[14:0]);
    l3   = compress(l2[14:0], l2[29:15], l1b[29:15]);
    lerp = 10'((l3[14:0] + l3[29:15] + 15'd16) >> 5);
  endfunction

  function automatic logic [29:0] lerp_pixel(input logic [29:0] a, input logic [29:0] b, input logic [2:0][1:0][4:0] f);
    for (int c = 0; c < 3; c++)
      lerp_pixel[10*c +: 10] = lerp(a[10*c +: 10], b[10*c +: 10], f[c]);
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
  // The vertical weight is kept in one copy per channel and half, so that
  // each copy steers five row selects.
  logic                 bilinear_b1_valid;
  logic [29:0]          bilinear_b1_top;
  logic [29:0]          bilinear_b1_bot;
  logic [2:0][1:0][4:0] bilinear_b1_fy;
  logic [8:0]           bilinear_b1_w;
  logic [1:0]           bilinear_b1_kind;
  logic                 bilinear_b1_last;
  logic                 bilinear_b1_first;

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
    bilinear_b1_top <= lerp_pixel(d_p00, d_p10, {6{d_fx}});
    bilinear_b1_bot <= lerp_pixel(d_p01, d_p11, {6{d_fx}});
    bilinear_b1_w   <= d_w;
  end

  (* keep *)
  always_ff @(posedge b1_clk) begin
    bilinear_b1_fy <= {6{d_fy}};
  end

  // ---------------------------------------------------------------------------
  // B2, vertical
  // ---------------------------------------------------------------------------
  logic                 bilinear_b2_valid;
  logic [29:0]          bilinear_b2_pixel;
  logic [1:0]           bilinear_b2_kind;
  logic                 bilinear_b2_last;
  logic                 bilinear_b2_first;
  logic [2:0][1:0][7:0] bilinear_b2_row_select;
  logic [2:0][1:0]      bilinear_b2_base_select;
  logic [7:0]           row_select;
  logic                 base_select;

  // The blend computes w * a0 + (256 - w) * a1 as a sum of rows that each
  // pick a0 or a1. The picks are decoded here so that S starts from a
  // register. A single pass picks its own pixel everywhere, and w = 256
  // picks the lens-0 result everywhere.
  assign row_select  = {8{bilinear_b1_kind == 2'd2}} & (bilinear_b1_w[7:0] | {8{bilinear_b1_w[8]}});
  assign base_select = (bilinear_b1_kind == 2'd2) & bilinear_b1_w[8];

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
  end

  (* keep *)
  always_ff @(posedge b2_clk) begin
    bilinear_b2_row_select  <= {6{row_select}};
    bilinear_b2_base_select <= {6{base_select}};
  end

  assign b2_valid = bilinear_b2_valid;
  assign b2_pixel = bilinear_b2_pixel;
  assign b2_kind  = bilinear_b2_kind;
  assign b2_last  = bilinear_b2_last;
  assign b2_first = bilinear_b2_first;

  assign b2_row_select  = bilinear_b2_row_select;
  assign b2_base_select = bilinear_b2_base_select;

endmodule
