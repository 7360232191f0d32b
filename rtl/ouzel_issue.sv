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
  logic                   issue_active;
  logic [8:0]             issue_strip;
  logic [11:0]            issue_row;
  logic [3:0]             issue_column;
  logic                   issue_parity;
  logic                   issue_first;
  logic [CREDIT_BITS-1:0] issue_credits;
  logic [23:0]            issue_phase;
  logic [23:0]            issue_mirror;
  logic [23:0]            issue_strip_phase;
  logic [23:0]            issue_strip_mirror;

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
  assign go          = issue_active & credit_free & (~row_start | desc_head_valid) & ~frame_start;

  assign issue_pop         = go & row_start;
  assign issue_load_parity = ~issue_parity;

  // ---------------------------------------------------------------------------
  // Counters and phase accumulation
  // ---------------------------------------------------------------------------
  logic [23:0] strip_step;
  logic [23:0] next_strip_phase;
  logic [23:0] next_strip_mirror;

  assign strip_step        = {cfg_phase_step[19:0], 4'd0};
  assign next_strip_phase  = issue_strip_phase + strip_step;
  assign next_strip_mirror = issue_strip_mirror - strip_step;

  always_ff @(posedge i1_clk) begin
    if (!rst_sync_n) begin
      issue_active  <= 1'b0;
      issue_credits <= CREDIT_BITS'(CREDITS);
    end else if (frame_start) begin
      issue_active  <= (cfg_out_strips != 9'd0) & (cfg_out_rows != 12'd0);
      issue_credits <= CREDIT_BITS'(CREDITS);
    end else begin
      if (go & row_end & last_row & last_strip)
        issue_active <= 1'b0;
      issue_credits <= issue_credits - CREDIT_BITS'(go) + CREDIT_BITS'(passq_credit);
    end
  end

  always_ff @(posedge i1_clk) begin
    if (frame_start) begin
      issue_strip        <= 9'd0;
      issue_row          <= 12'd0;
      issue_column       <= 4'd0;
      issue_parity       <= 1'b0;
      issue_first        <= 1'b1;
      issue_phase        <= cfg_phase_origin;
      issue_mirror       <= 24'd0 - cfg_phase_origin;
      issue_strip_phase  <= cfg_phase_origin;
      issue_strip_mirror <= 24'd0 - cfg_phase_origin;
    end else if (go) begin
      issue_column <= issue_column + 4'd1;
      issue_first  <= 1'b0;
      if (row_start)
        issue_parity <= ~issue_parity;
      if (!row_end) begin
        issue_phase  <= issue_phase + cfg_phase_step;
        issue_mirror <= issue_mirror - cfg_phase_step;
      end else if (!last_row) begin
        issue_row    <= issue_row + 12'd1;
        issue_phase  <= issue_strip_phase;
        issue_mirror <= issue_strip_mirror;
      end else begin
        issue_row          <= 12'd0;
        issue_strip        <= issue_strip + 9'd1;
        issue_phase        <= next_strip_phase;
        issue_mirror       <= next_strip_mirror;
        issue_strip_phase  <= next_strip_phase;
        issue_strip_mirror <= next_strip_mirror;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // I1 registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge i1_clk) begin
    if (!rst_sync_n)
      issue_i1_valid <= 1'b0;
    else
      issue_i1_valid <= go;
  end

  always_ff @(posedge i1_clk) begin
    issue_i1_phase  <= issue_phase[23:6];
    issue_i1_mirror <= issue_mirror[21:6];
    issue_i1_zero   <= issue_phase[21:0] == 22'd0;
    issue_i1_parity <= row_start ? ~issue_parity : issue_parity;
    issue_i1_last   <= row_end;
    issue_i1_first  <= issue_first;
  end

endmodule
