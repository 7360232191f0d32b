// ============================================================================
// ouzel_rotate.sv   Row rotation, stages R1 and R2
// ============================================================================

module ouzel_rotate (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,
  input  logic [1:0]       run,

  // row start from issue, vectors from the head of the descriptor FIFO
  input  logic             issue_pop,
  input  logic             issue_load_parity,
  input  logic [143:0]     desc_head_vectors,

  // from I3, sine and cosine in one copy per component
  input  logic             sine_i3_valid,
  input  logic [2:0][14:0] sine_i3_sin,
  input  logic             sine_i3_sin_neg,
  input  logic [2:0][14:0] sine_i3_cos,
  input  logic             sine_i3_cos_neg,
  input  logic [14:0]      sine_i3_parity,
  input  logic             sine_i3_last,
  input  logic             sine_i3_first,

  // R2 registers, the rotated vector
  output logic             rotate_r2_valid,
  output logic [15:0]      rotate_r2_vx,
  output logic [15:0]      rotate_r2_vy,
  output logic [15:0]      rotate_r2_vz,
  output logic             rotate_r2_last,
  output logic             rotate_r2_first
);

  localparam int W = 33;

  // ---------------------------------------------------------------------------
  // Stage clocks
  // ---------------------------------------------------------------------------
  logic r1_clk;
  logic r2_clk;

  ouzel_clock_gate u_gate_r1 (
    .clk     (clk),
    .enable  (run[0] | ~rst_sync_n),
    .scan_en (scan_en),
    .gclk    (r1_clk)
  );

  ouzel_clock_gate u_gate_r2 (
    .clk     (clk),
    .enable  (run[1] | ~rst_sync_n),
    .scan_en (scan_en),
    .gclk    (r2_clk)
  );

  // ---------------------------------------------------------------------------
  // Descriptor entries, one per row parity
  // ---------------------------------------------------------------------------
  // A and B are kept as Booth digits, so R1 starts at its partial products.
  logic [5:0][7:0] load_neg;
  logic [5:0][7:0] load_one;
  logic [5:0][7:0] load_two;

  for (genvar k = 0; k < 6; k++) begin : encode
    ouzel_booth_enc #(.WIDTH(16)) u_digits (
      .multiplier (desc_head_vectors[16*k +: 16]),
      .invert     (1'b0),
      .neg        (load_neg[k]),
      .one        (load_one[k]),
      .two        (load_two[k])
    );
  end

  logic [5:0][7:0]  rotate_desc_even_neg;
  logic [5:0][7:0]  rotate_desc_even_one;
  logic [5:0][7:0]  rotate_desc_even_two;
  logic [2:0][15:0] rotate_desc_even_c;
  logic [5:0][7:0]  rotate_desc_odd_neg;
  logic [5:0][7:0]  rotate_desc_odd_one;
  logic [5:0][7:0]  rotate_desc_odd_two;
  logic [2:0][15:0] rotate_desc_odd_c;

  always_ff @(posedge r1_clk) begin
    if (issue_pop & ~issue_load_parity) begin
      rotate_desc_even_neg <= load_neg;
      rotate_desc_even_one <= load_one;
      rotate_desc_even_two <= load_two;
      rotate_desc_even_c   <= desc_head_vectors[143:96];
    end
  end

  always_ff @(posedge r1_clk) begin
    if (issue_pop & issue_load_parity) begin
      rotate_desc_odd_neg <= load_neg;
      rotate_desc_odd_one <= load_one;
      rotate_desc_odd_two <= load_two;
      rotate_desc_odd_c   <= desc_head_vectors[143:96];
    end
  end

  // ---------------------------------------------------------------------------
  // Entry select, parity copies 2k and 2k+1 for the low and high digits of A
  // and B component k, and copy 12+k for C component k
  // ---------------------------------------------------------------------------
  logic [5:0][7:0]  digit_neg;
  logic [5:0][7:0]  digit_one;
  logic [5:0][7:0]  digit_two;
  logic [2:0][15:0] offset;

  for (genvar k = 0; k < 6; k++) begin : pick_digits
    logic sign;

    // cos L multiplies A, sin L multiplies B
    assign sign = (k < 3) ? sine_i3_cos_neg : sine_i3_sin_neg;

    for (genvar h = 0; h < 2; h++) begin : half
      logic odd;

      assign odd = sine_i3_parity[2*k+h];

      assign digit_neg[k][4*h +: 4] = (odd ? rotate_desc_odd_neg[k][4*h +: 4] : rotate_desc_even_neg[k][4*h +: 4]) ^ {4{sign}};
      assign digit_one[k][4*h +: 4] = odd ? rotate_desc_odd_one[k][4*h +: 4] : rotate_desc_even_one[k][4*h +: 4];
      assign digit_two[k][4*h +: 4] = odd ? rotate_desc_odd_two[k][4*h +: 4] : rotate_desc_even_two[k][4*h +: 4];
    end
  end

  for (genvar k = 0; k < 3; k++) begin : pick_offset
    assign offset[k] = sine_i3_parity[12+k] ? rotate_desc_odd_c[k] : rotate_desc_even_c[k];
  end

  // ---------------------------------------------------------------------------
  // R1: A.c cos L + B.c sin L + C.c 2^15 + 2^14 to carry-save
  // ---------------------------------------------------------------------------
  logic [2:0][W-1:0] r1_sum_next;
  logic [2:0][W-1:0] r1_carry_next;

  for (genvar c = 0; c < 3; c++) begin : tree
    logic [7:0][W-1:0]  rows_a;
    logic [7:0][W-1:0]  rows_b;
    logic               last_a;
    logic               last_b;
    logic [W-1:0]       row_c;
    logic [W-1:0]       row_last;
    logic [17:0][W-1:0] rows;

    ouzel_booth_pp #(.XW(16), .DIGITS(8), .W(W)) u_rows_a (
      .multiplicand ({1'b0, sine_i3_cos[c]}),
      .neg          (digit_neg[c]),
      .one          (digit_one[c]),
      .two          (digit_two[c]),
      .rows         (rows_a),
      .neg_last     (last_a)
    );

    ouzel_booth_pp #(.XW(16), .DIGITS(8), .W(W)) u_rows_b (
      .multiplicand ({1'b0, sine_i3_sin[c]}),
      .neg          (digit_neg[3+c]),
      .one          (digit_one[3+c]),
      .two          (digit_two[3+c]),
      .rows         (rows_b),
      .neg_last     (last_b)
    );

    // C sign-extended, with the rounding half in the free bit below it
    assign row_c = {{2{offset[c][15]}}, offset[c], 15'h4000};

    // the +1 of both last digits, at 2^14, as a two-bit sum
    assign row_last = W'({last_a & last_b, last_a ^ last_b}) << 14;

    // dense rows first, sparse rows last
    assign rows = {row_last, row_c, rows_b, rows_a};

    ouzel_csa_tree #(.ROWS(18), .W(W)) u_tree (
      .rows  (rows),
      .sum   (r1_sum_next[c]),
      .carry (r1_carry_next[c])
    );
  end

  logic              rotate_r1_valid;
  logic [2:0][W-1:0] rotate_r1_sum;
  logic [2:0][W-1:0] rotate_r1_carry;
  logic              rotate_r1_last;
  logic              rotate_r1_first;

  always_ff @(posedge r1_clk) begin
    if (!rst_sync_n)
      rotate_r1_valid <= 1'b0;
    else
      rotate_r1_valid <= sine_i3_valid;
  end

  always_ff @(posedge r1_clk) begin
    rotate_r1_sum   <= r1_sum_next;
    rotate_r1_carry <= r1_carry_next;
    rotate_r1_last  <= sine_i3_last;
    rotate_r1_first <= sine_i3_first;
  end

  // ---------------------------------------------------------------------------
  // R2: carry-propagate add, shift by 15, sat16
  // ---------------------------------------------------------------------------
  logic [2:0][15:0] r2_v_next;

  for (genvar c = 0; c < 3; c++) begin : finish
    logic [17:0]  shifted;
    logic         high;
    logic         low;

    assign shifted = 18'((rotate_r1_sum[c] + rotate_r1_carry[c]) >> 15);
    assign high    = ~shifted[17] & (shifted[16] | shifted[15]);
    assign low     = shifted[17] & ~(shifted[16] & shifted[15]);

    always_comb begin
      if (high)
        r2_v_next[c] = 16'h7fff;
      else if (low)
        r2_v_next[c] = 16'h8000;
      else
        r2_v_next[c] = shifted[15:0];
    end
  end

  always_ff @(posedge r2_clk) begin
    if (!rst_sync_n)
      rotate_r2_valid <= 1'b0;
    else
      rotate_r2_valid <= rotate_r1_valid;
  end

  always_ff @(posedge r2_clk) begin
    rotate_r2_vx    <= r2_v_next[0];
    rotate_r2_vy    <= r2_v_next[1];
    rotate_r2_vz    <= r2_v_next[2];
    rotate_r2_last  <= rotate_r1_last;
    rotate_r2_first <= rotate_r1_first;
  end

endmodule
