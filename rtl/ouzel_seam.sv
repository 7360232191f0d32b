// ============================================================================
// ouzel_seam.sv   Seam table read and lens-0 weight, stages W1 to W3
// ============================================================================

module ouzel_seam (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic [2:0]  run,

  // from R2
  input  logic        rotate_r2_valid,
  input  logic [15:0] rotate_r2_vx,
  input  logic [15:0] rotate_r2_vy,
  input  logic [15:0] rotate_r2_vz,
  input  logic        rotate_r2_last,
  input  logic        rotate_r2_first,

  // table port, used only between frames
  input  logic        tbl_access,
  input  logic        tbl_write,
  input  logic [7:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic [31:0] tbl_rdata,

  // W3 registers
  output logic        seam_w3_valid,
  output logic [15:0] seam_w3_vx,
  output logic [15:0] seam_w3_vy,
  output logic [15:0] seam_w3_vz,
  output logic        seam_w3_last,
  output logic        seam_w3_first,

  // weight and passes, completed from the W3 registers
  output logic [8:0]  seam_weight,
  output logic        seam_lens0_only,
  output logic        seam_lens1_only
);

  localparam int W = 34;

  // ---------------------------------------------------------------------------
  // Stage clocks
  // ---------------------------------------------------------------------------
  logic w1_clk;
  logic w2_clk;
  logic w3_clk;

  ouzel_clock_gate u_gate_w1 (
    .clk     (clk),
    .enable  (run[0] | ~rst_sync_n),
    .scan_en (scan_en),
    .gclk    (w1_clk)
  );

  ouzel_clock_gate u_gate_w2 (
    .clk     (clk),
    .enable  (run[1] | ~rst_sync_n),
    .scan_en (scan_en),
    .gclk    (w2_clk)
  );

  ouzel_clock_gate u_gate_w3 (
    .clk     (clk),
    .enable  (run[2] | ~rst_sync_n),
    .scan_en (scan_en),
    .gclk    (w3_clk)
  );

  // ---------------------------------------------------------------------------
  // W1: table read at the bin of the vector
  // ---------------------------------------------------------------------------
  logic        pixel_read;
  logic        ram_ce;
  logic [7:0]  ram_addr;
  logic [31:0] ram_rdata;

  assign pixel_read = rotate_r2_valid & run[0];
  assign ram_ce     = pixel_read | tbl_access;
  assign ram_addr   = tbl_access ? tbl_addr : {rotate_r2_vz[15], rotate_r2_vy[15:9]};

  ouzel_seam_ram u_seam_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (tbl_access & tbl_write),
    .addr  (ram_addr),
    .wdata (tbl_wdata),
    .rdata (ram_rdata)
  );

  assign tbl_rdata = ram_rdata;

  logic        seam_w1_valid;
  logic [15:0] seam_w1_vx;
  logic        seam_w1_last;
  logic        seam_w1_first;
  logic [15:0] seam_w1_vy;
  logic [15:0] seam_w1_vz;

  always_ff @(posedge w1_clk) begin
    if (!rst_sync_n)
      seam_w1_valid <= 1'b0;
    else
      seam_w1_valid <= rotate_r2_valid;
  end

  always_ff @(posedge w1_clk) begin
    seam_w1_vx    <= rotate_r2_vx;
    seam_w1_vy    <= rotate_r2_vy;
    seam_w1_vz    <= rotate_r2_vz;
    seam_w1_last  <= rotate_r2_last;
    seam_w1_first <= rotate_r2_first;
  end

  // ---------------------------------------------------------------------------
  // Word capture
  // ---------------------------------------------------------------------------
  // The macro output is taken only in the cycle after a pixel read, whatever
  // the hold, and kept aside for W2. A held W1 item takes the kept word later,
  // because the macro output is undefined after a cycle with ce low. The flag
  // is kept in one copy per byte of the word.
  logic [3:0]  seam_w1_fresh;
  logic [31:0] seam_w1_word;
  logic [31:0] word;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      seam_w1_fresh <= 4'd0;
    else
      seam_w1_fresh <= {4{pixel_read & ~tbl_access}};
  end

  for (genvar g = 0; g < 4; g++) begin : g_word
    always_ff @(posedge clk) begin
      if (seam_w1_fresh[g])
        seam_w1_word[8*g +: 8] <= ram_rdata[8*g +: 8];
    end

    assign word[8*g +: 8] = seam_w1_fresh[g] ? ram_rdata[8*g +: 8] : seam_w1_word[8*g +: 8];
  end

  // ---------------------------------------------------------------------------
  // W2: d = v.x - offset, and the Booth digits of the reciprocal
  // ---------------------------------------------------------------------------
  // The reciprocal is encoded here, beside the subtraction, so that W3 starts
  // from registered digits and d is only the multiplicand. The digits are
  // those of the reciprocal read as signed, and its top bit adds a row of
  // d * 2^16 in W3.
  logic [7:0] recip_neg;
  logic [7:0] recip_one;
  logic [7:0] recip_two;

  ouzel_booth_enc #(.WIDTH(16)) u_digits (
    .multiplier (word[31:16]),
    .invert     (1'b0),
    .neg        (recip_neg),
    .one        (recip_one),
    .two        (recip_two)
  );

  logic        seam_w2_valid;
  logic [16:0] seam_w2_distance;
  logic [7:0]  seam_w2_recip_neg;
  logic [7:0]  seam_w2_recip_one;
  logic [7:0]  seam_w2_recip_two;
  logic [2:0]  seam_w2_recip_top;
  logic [15:0] seam_w2_vx;
  logic [15:0] seam_w2_vy;
  logic [15:0] seam_w2_vz;
  logic        seam_w2_last;
  logic        seam_w2_first;

  always_ff @(posedge w2_clk) begin
    if (!rst_sync_n)
      seam_w2_valid <= 1'b0;
    else
      seam_w2_valid <= seam_w1_valid;
  end

  always_ff @(posedge w2_clk) begin
    seam_w2_distance  <= {seam_w1_vx[15], seam_w1_vx} - {word[15], word[15:0]};
    seam_w2_recip_neg <= recip_neg;
    seam_w2_recip_one <= recip_one;
    seam_w2_recip_two <= recip_two;
    seam_w2_vx        <= seam_w1_vx;
    seam_w2_vy        <= seam_w1_vy;
    seam_w2_vz        <= seam_w1_vz;
    seam_w2_last      <= seam_w1_last;
    seam_w2_first     <= seam_w1_first;
  end

  // the top bit in one kept copy per six bits of its row
  (* keep *)
  always_ff @(posedge w2_clk) begin
    seam_w2_recip_top <= {3{word[31]}};
  end

  // ---------------------------------------------------------------------------
  // W3: d * recip + 2^14 + 128 * 2^15 to carry-save
  // ---------------------------------------------------------------------------
  // The 128 of the weight rides in the tree, so the top bits give 128 + t.
  logic [7:0][W-1:0]  product_rows;
  logic               last_digit;
  logic [17:0]        distance_wide;
  logic [17:0]        top_field;
  logic [W-1:0]       top_row;
  logic [W-1:0]       bias_row;
  logic [W-1:0]       sum_next;
  logic [W-1:0]       carry_next;

  ouzel_booth_pp #(.XW(17), .DIGITS(8), .W(W)) u_rows (
    .multiplicand (seam_w2_distance),
    .neg          (seam_w2_recip_neg),
    .one          (seam_w2_recip_one),
    .two          (seam_w2_recip_two),
    .rows         (product_rows),
    .neg_last     (last_digit)
  );

  // d * 2^16 sign-extended for the top bit, and the +1 of the last digit at
  // 2^14 in its free low bits
  assign distance_wide = {seam_w2_distance[16], seam_w2_distance};

  for (genvar g = 0; g < 3; g++) begin : g_top
    assign top_field[6*g +: 6] = distance_wide[6*g +: 6] & {6{seam_w2_recip_top[g]}};
  end

  assign top_row = (W'(top_field) << 16) | (W'(last_digit) << 14);

  // 2^22 + 2^14
  assign bias_row = W'(34'h0040_4000);

  ouzel_csa_tree #(.ROWS(10), .W(W)) u_tree (
    .rows  ({bias_row, top_row, product_rows}),
    .sum   (sum_next),
    .carry (carry_next)
  );

  logic [W-1:0] seam_w3_sum;
  logic [W-1:0] seam_w3_carry;

  always_ff @(posedge w3_clk) begin
    if (!rst_sync_n)
      seam_w3_valid <= 1'b0;
    else
      seam_w3_valid <= seam_w2_valid;
  end

  always_ff @(posedge w3_clk) begin
    seam_w3_sum   <= sum_next;
    seam_w3_carry <= carry_next;
    seam_w3_vx    <= seam_w2_vx;
    seam_w3_vy    <= seam_w2_vy;
    seam_w3_vz    <= seam_w2_vz;
    seam_w3_last  <= seam_w2_last;
    seam_w3_first <= seam_w2_first;
  end

  // ---------------------------------------------------------------------------
  // Weight: carry-propagate add and clamp to 0 .. 256
  // ---------------------------------------------------------------------------
  logic [18:0]  biased;
  logic         below;
  logic         above;

  assign biased = 19'((seam_w3_sum + seam_w3_carry) >> 15);
  assign below  = biased[18] | (biased == 19'd0);
  assign above  = ~biased[18] & (biased[17:8] != 10'd0);

  assign seam_lens1_only = below;
  assign seam_lens0_only = above;
  assign seam_weight     = below ? 9'd0 : above ? 9'd256 : biased[8:0];

endmodule
