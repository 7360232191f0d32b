// ============================================================================
// ouzel_sine.sv   Longitude sine and cosine, stages I2 and I3
// ============================================================================

module ouzel_sine (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             scan_en,
  input  logic [1:0]       run,

  // from I1
  input  logic             issue_i1_valid,
  input  logic [23:6]      issue_i1_phase,
  input  logic [21:6]      issue_i1_mirror,
  input  logic             issue_i1_zero,
  input  logic [3:0]       issue_i1_quadrant,
  input  logic             issue_i1_parity,
  input  logic             issue_i1_last,
  input  logic             issue_i1_first,

  // I3 registers, to R1
  output logic             sine_i3_valid,
  output logic [2:0][14:0] sine_i3_sin,
  output logic             sine_i3_sin_neg,
  output logic [2:0][14:0] sine_i3_cos,
  output logic             sine_i3_cos_neg,
  output logic [14:0]      sine_i3_parity,
  output logic             sine_i3_last,
  output logic             sine_i3_first
);

  localparam int W = 26;

  // ---------------------------------------------------------------------------
  // Stage clocks
  // ---------------------------------------------------------------------------
  logic i2_clk;
  logic i3_clk;

  ouzel_clock_gate u_gate_i2 (
    .clk     (clk),
    .enable  (run[0] | ~rst_sync_n),
    .scan_en (scan_en),
    .gclk    (i2_clk)
  );

  ouzel_clock_gate u_gate_i3 (
    .clk     (clk),
    .enable  (run[1] | ~rst_sync_n),
    .scan_en (scan_en),
    .gclk    (i3_clk)
  );

  // ---------------------------------------------------------------------------
  // I2: quadrant fold
  // ---------------------------------------------------------------------------
  // The mirror phase is -phase mod 2^24, so its low 22 bits are 2^22 - p
  // except at p = 0, where the argument 2^22 is table entry 64. Phase bit 22
  // arrives in four copies, one for each select below.
  logic [6:0] turn_index;
  logic [9:0] turn_frac;
  logic [6:0] mirror_index;
  logic [9:0] mirror_frac;
  logic [6:0] sin_index;
  logic [9:0] sin_frac;
  logic [6:0] cos_index;
  logic [9:0] cos_frac;

  assign turn_index   = {1'b0, issue_i1_phase[21:16]};
  assign turn_frac    = issue_i1_phase[15:6];
  assign mirror_index = {issue_i1_zero, issue_i1_mirror[21:16]};
  assign mirror_frac  = issue_i1_mirror[15:6];

  assign sin_index = issue_i1_quadrant[0] ? mirror_index : turn_index;
  assign sin_frac  = issue_i1_quadrant[1] ? mirror_frac : turn_frac;
  assign cos_index = issue_i1_quadrant[2] ? turn_index : mirror_index;
  assign cos_frac  = issue_i1_quadrant[3] ? turn_frac : mirror_frac;

  // ---------------------------------------------------------------------------
  // I2: table read and first two levels of the interpolation tree
  // ---------------------------------------------------------------------------
  logic [3:0][W-1:0] sin_rows;
  logic [3:0][W-1:0] cos_rows;

  ouzel_sine_interp_head #(.W(W)) u_sin_head (
    .index   (sin_index),
    .frac    (sin_frac),
    .reduced (sin_rows)
  );

  ouzel_sine_interp_head #(.W(W)) u_cos_head (
    .index   (cos_index),
    .frac    (cos_frac),
    .reduced (cos_rows)
  );

  logic              sine_i2_valid;
  logic [3:0][W-1:0] sine_i2_sin_rows;
  logic              sine_i2_sin_neg;
  logic [3:0][W-1:0] sine_i2_cos_rows;
  logic              sine_i2_cos_neg;
  logic              sine_i2_parity;
  logic              sine_i2_last;
  logic              sine_i2_first;

  always_ff @(posedge i2_clk) begin
    if (!rst_sync_n)
      sine_i2_valid <= 1'b0;
    else
      sine_i2_valid <= issue_i1_valid;
  end

  always_ff @(posedge i2_clk) begin
    sine_i2_sin_rows <= sin_rows;
    sine_i2_sin_neg  <= issue_i1_phase[23];
    sine_i2_cos_rows <= cos_rows;
    sine_i2_cos_neg  <= issue_i1_phase[23] ^ issue_i1_phase[22];
    sine_i2_parity   <= issue_i1_parity;
    sine_i2_last     <= issue_i1_last;
    sine_i2_first    <= issue_i1_first;
  end

  // ---------------------------------------------------------------------------
  // I3: rest of the tree, carry-propagate add, drop 10 bits
  // ---------------------------------------------------------------------------
  logic [W-1:0] sin_sum;
  logic [W-1:0] sin_carry;
  logic [W-1:0] cos_sum;
  logic [W-1:0] cos_carry;

  ouzel_csa_tree #(.ROWS(4), .W(W)) u_sin_tail (
    .rows  (sine_i2_sin_rows),
    .sum   (sin_sum),
    .carry (sin_carry)
  );

  ouzel_csa_tree #(.ROWS(4), .W(W)) u_cos_tail (
    .rows  (sine_i2_cos_rows),
    .sum   (cos_sum),
    .carry (cos_carry)
  );


  always_ff @(posedge i3_clk) begin
    if (!rst_sync_n)
      sine_i3_valid <= 1'b0;
    else
      sine_i3_valid <= sine_i2_valid;
  end

  always_ff @(posedge i3_clk) begin
    sine_i3_sin_neg <= sine_i2_sin_neg;
    sine_i3_cos_neg <= sine_i2_cos_neg;
    sine_i3_last    <= sine_i2_last;
    sine_i3_first   <= sine_i2_first;
  end

  // one kept copy of sine and cosine per vector component, the multiplicand
  // of its two rotation trees
  (* keep *)
  always_ff @(posedge i3_clk) begin
    sine_i3_sin <= {3{15'((sin_sum + sin_carry) >> 10)}};
    sine_i3_cos <= {3{15'((cos_sum + cos_carry) >> 10)}};
  end

  // Kept parity copies, two for each A and B component (low and high digits)
  // and one for each C component, each well under 48 loads in R1.
  for (genvar k = 0; k < 15; k++) begin : parity_copy
    (* keep *)
    always_ff @(posedge i3_clk) begin
      sine_i3_parity[k] <= sine_i2_parity;
    end
  end

endmodule
