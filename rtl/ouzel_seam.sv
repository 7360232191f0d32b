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
  // because the macro output is undefined after a cycle with ce low.
  logic        seam_w1_fresh;
  logic [31:0] seam_w1_word;
  logic [31:0] word;

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      seam_w1_fresh <= 1'b0;
    else
      seam_w1_fresh <= pixel_read & ~tbl_access;
  end

  always_ff @(posedge clk) begin
    if (seam_w1_fresh)
      seam_w1_word <= ram_rdata;
  end

  assign word = seam_w1_fresh ? ram_rdata : seam_w1_word;

  // ---------------------------------------------------------------------------
  // W2: d = v.x - offset
  // ---------------------------------------------------------------------------
  logic        seam_w2_valid;
  logic [16:0] seam_w2_distance;
  logic [15:0] seam_w2_recip;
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
    seam_w2_distance <= {seam_w1_vx[15], seam_w1_vx} - {word[15], word[15:0]};
    seam_w2_recip    <= word[31:16];
    seam_w2_vx       <= seam_w1_vx;
    seam_w2_vy       <= seam_w1_vy;
    seam_w2_vz       <= seam_w1_vz;
    seam_w2_last     <= seam_w1_last;
    seam_w2_first    <= seam_w1_first;
  end

  // ---------------------------------------------------------------------------
  // W3: d * recip + 2^14 + 128 * 2^15 to carry-save
  // ---------------------------------------------------------------------------
  // The 128 of the weight rides in the tree, so the top bits give 128 + t.
  logic [8:0]         neg;
  logic [8:0]         one;
  logic [8:0]         two;
  logic [8:0][W-1:0]  product_rows;
  logic               last_digit;
  logic [W-1:0]       bias_row;
  logic [W-1:0]       sum_next;
  logic [W-1:0]       carry_next;

  ouzel_booth_enc #(.WIDTH(18)) u_digits (
    .multiplier ({seam_w2_distance[16], seam_w2_distance}),
    .invert     (1'b0),
    .neg        (neg),
    .one        (one),
    .two        (two)
  );

  ouzel_booth_pp #(.XW(17), .DIGITS(9), .W(W)) u_rows (
    .multiplicand ({1'b0, seam_w2_recip}),
    .neg          (neg),
    .one          (one),
    .two          (two),
    .rows         (product_rows),
    .neg_last     (last_digit)
  );

  // 2^22 + 2^14, and the +1 of the last digit at 2^16
  assign bias_row = W'(34'h0040_4000) | (W'(last_digit) << 16);

  ouzel_csa_tree #(.ROWS(10), .W(W)) u_tree (
    .rows  ({bias_row, product_rows}),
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
