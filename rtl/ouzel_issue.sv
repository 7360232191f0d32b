// ============================================================================
// ouzel_issue.sv   Strip, row and column counters, stage I1
// ============================================================================

module ouzel_issue #(
  parameter int CREDITS = 9
) (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        run,

  // frame
  input  logic        frame_start,
  input  logic [8:0]  cfg_out_strips,
  input  logic [11:0] cfg_out_rows,
  input  logic [23:0] cfg_phase_origin,
  input  logic [23:0] cfg_phase_step,

  // descriptor FIFO head, and the row start to rotate
  input  logic        desc_head_valid,
  output logic        issue_pop,
  output logic        issue_load_parity,

  // one pixel has left the pass queue
  input  logic        passq_credit,

  // I1 registers
  output logic        issue_i1_valid,
  output logic [23:6] issue_i1_phase,
  output logic [21:6] issue_i1_mirror,
  output logic        issue_i1_zero,
  output logic [3:0]  issue_i1_quadrant,
  output logic        issue_i1_parity,
  output logic        issue_i1_last,
  output logic        issue_i1_first
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // ---------------------------------------------------------------------------
  // Stage clock
  // ---------------------------------------------------------------------------
  logic i1_clk;

  ouzel_clock_gate u_gate_i1 (
    .clk     (clk),
    .enable  (run | frame_start | ~rst_sync_n),
    .scan_en (scan_en),
    .gclk    (i1_clk)
  );

  // ---------------------------------------------------------------------------
  // Frame state
  // ---------------------------------------------------------------------------
  // The counters and the strip phase are cleared while no frame is active,
  // rather than by frame_start, so that frame_start drives only the kept
  // copies of the active flag. The first issue finds the same state, because
  // a frame starts only after the last pixel of the one before was issued.
  localparam int ACTIVE_ISSUE    = 0;
  localparam int ACTIVE_COUNTERS = 1;
  localparam int ACTIVE_PHASE    = 2;
  localparam int ACTIVE_MIRROR   = 4;
  localparam int ACTIVE_COPIES   = 6;

  logic [ACTIVE_COPIES-1:0] issue_active;
  logic [8:0]               issue_strip;
  logic [11:0]              issue_row;
  logic [3:0]               issue_column;
  logic                     issue_parity;
  logic                     issue_first;
  logic [CREDIT_BITS-1:0]   issue_credits;
  logic [23:0]              issue_strip_phase;
  logic [23:0]              issue_strip_mirror;

  // ---------------------------------------------------------------------------
  // Issue decision
  // ---------------------------------------------------------------------------
  // A pixel needs a credit, and column 0 also needs the row's descriptor.
  logic row_start;
  logic row_end;
  logic last_row;
  logic last_strip;
  logic credit_free;
  logic go;

  assign row_start   = issue_column == 4'd0;
  assign row_end     = issue_column == 4'd15;
  assign last_row    = issue_row + 12'd1 == cfg_out_rows;
  assign last_strip  = issue_strip + 9'd1 == cfg_out_strips;
  assign credit_free = (issue_credits != '0) | passq_credit;
  assign go          = issue_active[ACTIVE_ISSUE] & credit_free & (~row_start | desc_head_valid) & ~frame_start;

  assign issue_pop         = go & row_start;
  assign issue_load_parity = ~issue_parity;

  // ---------------------------------------------------------------------------
  // Counters and strip phase
  // ---------------------------------------------------------------------------
  logic [23:0] strip_step;
  logic [23:0] next_strip_phase;
  logic [23:0] next_strip_mirror;
  logic        strip_done;

  assign strip_step        = {cfg_phase_step[19:0], 4'd0};
  assign next_strip_phase  = issue_strip_phase + strip_step;
  assign next_strip_mirror = issue_strip_mirror - strip_step;
  assign strip_done        = go & row_end & last_row;

  always_ff @(posedge i1_clk) begin
    if (!rst_sync_n || frame_start)
      issue_credits <= CREDIT_BITS'(CREDITS);
    else
      issue_credits <= issue_credits - CREDIT_BITS'(go) + CREDIT_BITS'(passq_credit);
  end

  for (genvar k = 0; k < ACTIVE_COPIES; k++) begin : g_active
    (* keep *)
    always_ff @(posedge i1_clk) begin
      if (!rst_sync_n)
        issue_active[k] <= 1'b0;
      else if (frame_start)
        issue_active[k] <= (cfg_out_strips != 9'd0) & (cfg_out_rows != 12'd0);
      else if (strip_done & last_strip)
        issue_active[k] <= 1'b0;
    end
  end

  always_ff @(posedge i1_clk) begin
    if (!issue_active[ACTIVE_COUNTERS]) begin
      issue_strip  <= 9'd0;
      issue_row    <= 12'd0;
      issue_column <= 4'd0;
      issue_parity <= 1'b0;
      issue_first  <= 1'b1;
    end else if (go) begin
      issue_column <= issue_column + 4'd1;
      issue_first  <= 1'b0;
      if (row_start)
        issue_parity <= ~issue_parity;
      if (row_end & ~last_row)
        issue_row <= issue_row + 12'd1;
      if (strip_done) begin
        issue_row   <= 12'd0;
        issue_strip <= issue_strip + 9'd1;
      end
    end
  end

  // each half of the strip phase and mirror has its own copy of the flag
  logic [23:0] origin_mirror;

  assign origin_mirror = 24'd0 - cfg_phase_origin;

  for (genvar h = 0; h < 2; h++) begin : g_strip
    always_ff @(posedge i1_clk) begin
      if (!issue_active[ACTIVE_PHASE + h])
        issue_strip_phase[12*h +: 12] <= cfg_phase_origin[12*h +: 12];
      else if (strip_done)
        issue_strip_phase[12*h +: 12] <= next_strip_phase[12*h +: 12];
    end

    always_ff @(posedge i1_clk) begin
      if (!issue_active[ACTIVE_MIRROR + h])
        issue_strip_mirror[12*h +: 12] <= origin_mirror[12*h +: 12];
      else if (strip_done)
        issue_strip_mirror[12*h +: 12] <= next_strip_mirror[12*h +: 12];
    end
  end

  // ---------------------------------------------------------------------------
  // I1: phase accumulation
  // ---------------------------------------------------------------------------
  // The I1 phase and mirror registers are the accumulators. They hold the
  // pixel last issued, and a row starts again from the strip phase. The
  // zero flag and the quadrant copies are formed from the same next value.
  logic [23:0] issue_i1_phase_acc;
  logic [23:0] issue_i1_mirror_acc;
  logic [23:0] phase_next;
  logic [23:0] mirror_next;

  always_comb begin
    phase_next  = issue_i1_phase_acc;
    mirror_next = issue_i1_mirror_acc;
    if (go & row_start) begin
      phase_next  = issue_strip_phase;
      mirror_next = issue_strip_mirror;
    end else if (go) begin
      phase_next  = issue_i1_phase_acc + cfg_phase_step;
      mirror_next = issue_i1_mirror_acc - cfg_phase_step;
    end
  end

  always_ff @(posedge i1_clk) begin
    issue_i1_phase_acc  <= phase_next;
    issue_i1_mirror_acc <= mirror_next;
    issue_i1_zero       <= phase_next[21:0] == 22'd0;
  end

  // one kept copy of the quadrant bit for each index and fraction select
  (* keep *)
  always_ff @(posedge i1_clk) begin
    issue_i1_quadrant <= {4{phase_next[22]}};
  end

  assign issue_i1_phase  = issue_i1_phase_acc[23:6];
  assign issue_i1_mirror = issue_i1_mirror_acc[21:6];

  // ---------------------------------------------------------------------------
  // I1: item flags
  // ---------------------------------------------------------------------------
  always_ff @(posedge i1_clk) begin
    if (!rst_sync_n)
      issue_i1_valid <= 1'b0;
    else
      issue_i1_valid <= go;
  end

  always_ff @(posedge i1_clk) begin
    issue_i1_parity <= row_start ? ~issue_parity : issue_parity;
    issue_i1_last   <= row_end;
    issue_i1_first  <= issue_first;
  end

endmodule
