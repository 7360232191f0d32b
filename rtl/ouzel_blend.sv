// ============================================================================
// ouzel_blend.sv   Seam blend, stage S
// ============================================================================

module ouzel_blend
  import ouzel_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_sync_n,
  input  logic                 scan_en,
  input  logic                 run,

  // filtered pass from B2
  input  logic                 b2_valid,
  input  logic [29:0]          b2_pixel,
  input  logic [1:0]           b2_kind,
  input  logic                 b2_last,
  input  logic                 b2_first,
  input  logic [2:0][1:0][7:0] b2_row_select,
  input  logic [2:0][1:0]      b2_base_select,

  // blend as a carry-save pair per channel, added up in O
  output logic                 s_valid,
  output logic [2:0][17:0]     s_sum,
  output logic [2:0][17:0]     s_carry,
  output logic                 s_last,
  output logic                 s_first
);

  // ---------------------------------------------------------------------------
  // Carry-save adder, three rows to two
  // ---------------------------------------------------------------------------
  function automatic logic [35:0] compress(input logic [17:0] x, input logic [17:0] y, input logic [17:0] z);
    logic [17:0] sum;
    logic [17:0] carry;
    sum      = x ^ y ^ z;
    carry    = ((x & y) | (x & z) | (y & z)) << 1;
    compress = {carry, sum};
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
  // Passes
  // ---------------------------------------------------------------------------
  // w * a0 + (256 - w) * a1 is the sum over i < 8 of 2^i (w[i] ? a0 : a1),
  // plus a1. B2 decodes the row selects, per channel, so that every item
  // takes the same tree.
  logic first_pass;

  assign first_pass = b2_valid & (b2_kind == KIND_FIRST);

  // ---------------------------------------------------------------------------
  // Partial products and tree, per channel
  // ---------------------------------------------------------------------------
  logic [29:0]      blend_s_lens0;
  logic [2:0][17:0] tree_sum;
  logic [2:0][17:0] tree_carry;

  always_comb begin
    logic [17:0] row [9];
    logic [35:0] l1a;
    logic [35:0] l1b;
    logic [35:0] l1c;
    logic [35:0] l2a;
    logic [35:0] l2b;
    logic [35:0] l3;
    logic [35:0] l4;
    logic [1:0][7:0] select;
    logic [1:0]      base;
    logic [9:0]      lens0;
    logic [9:0]      lens1;
    for (int c = 0; c < 3; c++) begin
      select = b2_row_select[c];
      base   = b2_base_select[c];
      lens0  = blend_s_lens0[10*c +: 10];
      lens1  = b2_pixel[10*c +: 10];
      for (int i = 0; i < 8; i++)
        row[i] = 18'({select[1][i] ? lens0[9:5] : lens1[9:5], select[0][i] ? lens0[4:0] : lens1[4:0]}) << i;
      row[8] = 18'({base[1] ? lens0[9:5] : lens1[9:5], base[0] ? lens0[4:0] : lens1[4:0]});

      l1a = compress(row[0], row[1], row[2]);
      l1b = compress(row[3], row[4], row[5]);
      l1c = compress(row[6], row[7], row[8]);
      l2a = compress(l1a[17:0], l1a[35:18], l1b[17:0]);
      l2b = compress(l1b[35:18], l1c[17:0], l1c[35:18]);
      l3  = compress(l2a[17:0], l2a[35:18], l2b[17:0]);
      l4  = compress(l3[17:0], l3[35:18], l2b[35:18]);

      tree_sum[c]   = l4[17:0];
      tree_carry[c] = l4[35:18];
    end
  end

  // ---------------------------------------------------------------------------
  // First pass hold and S register
  // ---------------------------------------------------------------------------
  logic             blend_s_valid;
  logic [2:0][17:0] blend_s_sum;
  logic [2:0][17:0] blend_s_carry;
  logic             blend_s_last;
  logic             blend_s_first;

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
    blend_s_sum   <= tree_sum;
    blend_s_carry <= tree_carry;
  end

  assign s_valid = blend_s_valid;
  assign s_sum   = blend_s_sum;
  assign s_carry = blend_s_carry;
  assign s_last  = blend_s_last;
  assign s_first = blend_s_first;

endmodule
