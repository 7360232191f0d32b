// ============================================================================
// ouzel_regs_core.sv   Core side of registers, counters and frame
// ============================================================================

module ouzel_regs_core
  import ouzel_pkg::*;
#(
  parameter int N = POLY_TERMS
) (
  input  logic                       clk,
  input  logic                       rst_sync_n,
  input  logic                       scan_en,

  // request from the APB side
  input  logic                       apb_req,
  input  logic [1:0]                 apb_req_kind,
  input  logic [7:0]                 apb_req_index,
  input  logic [31:0]                apb_req_wdata,
  output logic                       core_ack,
  output logic                       core_busy,
  output logic [31:0]                core_rdata,
  output logic                       core_error,

  // APB configuration, static while BUSY
  input  logic [8:0]                 reg_out_strips,
  input  logic [11:0]                reg_out_rows,
  input  logic [23:0]                reg_phase_origin,
  input  logic [23:0]                reg_phase_step,
  input  logic [8:0]                 reg_tiles_x,
  input  logic [8:0]                 reg_tiles_y,
  input  logic [1:0][39:8]           reg_lens_base,
  input  logic [1:0][16:0]           reg_centre_x,
  input  logic [1:0][16:0]           reg_centre_y,
  input  logic [1:0][N-1:0][19:0]    reg_coef,

  // shadow configuration
  output logic [8:0]                 cfg_out_strips,
  output logic [11:0]                cfg_out_rows,
  output logic [23:0]                cfg_phase_origin,
  output logic [23:0]                cfg_phase_step,
  output logic [8:0]                 cfg_tiles_x,
  output logic [8:0]                 cfg_tiles_y,
  output logic [1:0][39:8]           cfg_lens_base,
  output logic [1:0][16:0]           cfg_centre_x,
  output logic [1:0][16:0]           cfg_centre_y,
  output logic [1:0][N-1:0][19:0]    cfg_coef,
  output logic                       frame_start,
  output logic                       frame_busy,

  // events and status
  input  logic                       ev_pixel,
  input  logic                       ev_demand_miss,
  input  logic                       ev_prefetch,
  input  logic                       ev_tile_read,
  input  logic                       hold_active,
  input  logic                       ev_desc_drop,
  input  logic                       ev_axi_error,
  input  logic                       fill_idle,

  // seam table port
  output logic                       tbl_access,
  output logic                       tbl_write,
  output logic [7:0]                 tbl_addr,
  output logic [31:0]                tbl_wdata,
  input  logic [31:0]                tbl_rdata
);

  localparam logic [1:0] REQ_START      = 2'd0;
  localparam logic [1:0] REQ_REG_READ   = 2'd1;
  localparam logic [1:0] REQ_SEAM_READ  = 2'd2;
  localparam logic [1:0] REQ_SEAM_WRITE = 2'd3;

  // ---------------------------------------------------------------------------
  // Request synchronizer and accept
  // ---------------------------------------------------------------------------
  logic        req_sync;
  logic        req_armed;
  logic        req_active;
  logic        req_step;
  logic [1:0]  req_kind;
  logic [7:0]  req_index;
  logic [31:0] req_wdata;
  logic        accept;
  logic        accept_start;
  logic        shadow_clk;
  logic        shadow_enable;
  logic [3:0]  frame_column;
  logic [11:0] frame_row;
  logic [11:0] frame_rows_last;
  logic        row_at_end;
  logic [8:0]  frame_strip;
  logic        frame_reached;
  logic        frame_end;
  logic        frame_busy_next;
  logic [COUNTER_COUNT-1:0]       count_event;
  logic [31:0]                    count [COUNTER_COUNT];
  logic        axi_error;
  logic        desc_error;
  logic [31:0] read_value;

  // ---------------------------------------------------------------------------
  // Reset copies
  // ---------------------------------------------------------------------------
  // One level of kept copies below the synchronizer, like those of the other
  // units: three for the control and one for each group of the shadow.
  localparam int RESET_REQUEST = 0;
  localparam int RESET_PAYLOAD = 1;
  localparam int RESET_FRAME   = 2;
  localparam int RESET_SHADOW  = 3;
  localparam int SHADOW_GROUPS = 7 + N;
  localparam int RESET_COPIES  = RESET_SHADOW + SHADOW_GROUPS;

  logic [RESET_COPIES-1:0] reset_copy_n;

  for (genvar k = 0; k < RESET_COPIES; k++) begin : g_reset
    (* keep *)
    always_ff @(posedge clk) begin
      reset_copy_n[k] <= rst_sync_n;
    end
  end

  ouzel_sync2 u_sync_req (
    .clk (clk),
    .d   (apb_req),
    .q   (req_sync)
  );

  // A request is taken only after the line was seen low since reset, so a
  // request left high across a core reset is never served twice.
  assign accept       = req_sync & req_armed & ~req_active & ~core_ack;
  assign accept_start = accept & (apb_req_kind == REQ_START);

  always_ff @(posedge clk) begin
    if (!reset_copy_n[RESET_REQUEST]) begin
      req_armed  <= 1'b0;
      req_active <= 1'b0;
      req_step   <= 1'b0;
      req_kind   <= REQ_START;
      req_index  <= 8'd0;
      tbl_write  <= 1'b0;
      tbl_access <= 1'b0;
      core_ack   <= 1'b0;
    end else begin
      tbl_access <= 1'b0;

      if (!req_sync)
        req_armed <= 1'b1;
      else if (accept)
        req_armed <= 1'b0;

      if (accept) begin
        req_active <= 1'b1;
        req_step   <= 1'b0;
        req_kind   <= apb_req_kind;
        req_index  <= apb_req_index;
        tbl_write  <= apb_req_kind == REQ_SEAM_WRITE;
        tbl_access <= apb_req_kind[1] & ~frame_busy;
      end else if (req_active & ~req_kind[1]) begin
        req_active <= 1'b0;
        core_ack   <= 1'b1;
      end else if (req_active & ~req_step) begin
        req_step   <= 1'b1;
      end else if (req_active) begin
        req_active <= 1'b0;
        core_ack   <= 1'b1;
      end else if (core_ack & ~req_sync) begin
        core_ack   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_copy_n[RESET_PAYLOAD])
      req_wdata <= 32'd0;
    else if (accept)
      req_wdata <= apb_req_wdata;
  end

  // The answer has no reset, so that an acknowledge already on its way when
  // the core reset asserts still carries the word it was sent with.
  always_ff @(posedge clk) begin
    if (accept)
      core_error <= apb_req_kind[1] & frame_busy;
    if (req_active & ~req_kind[1])
      core_rdata <= (req_kind == REQ_REG_READ) ? read_value : 32'd0;
    else if (req_active & req_step)
      core_rdata <= (req_kind == REQ_SEAM_READ) & ~core_error ? tbl_rdata : 32'd0;
  end

  assign tbl_addr  = req_index;
  assign tbl_wdata = req_wdata;

  // BUSY rises here before the start acknowledge, and is held while that
  // acknowledge is high, so the APB side never sees a gap between the two.
  always_ff @(posedge clk) begin
    if (!reset_copy_n[RESET_REQUEST])
      core_busy <= 1'b0;
    else
      core_busy <= accept_start
                 | frame_busy_next
                 | ((req_active | core_ack) & (req_kind == REQ_START) & core_busy);
  end

  // ---------------------------------------------------------------------------
  // Shadow configuration
  // ---------------------------------------------------------------------------

  assign shadow_enable = accept_start | ~reset_copy_n[RESET_SHADOW];

  ouzel_clock_gate u_shadow_gate (
    .clk     (clk),
    .enable  (shadow_enable),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  // each group is cleared by its own reset copy
  always_ff @(posedge shadow_clk) begin
    cfg_out_strips   <= reg_out_strips;
    cfg_out_rows     <= reg_out_rows;
    cfg_phase_origin <= reg_phase_origin;
    cfg_phase_step   <= reg_phase_step;
    cfg_tiles_x      <= reg_tiles_x;
    cfg_tiles_y      <= reg_tiles_y;
    cfg_lens_base    <= reg_lens_base;
    cfg_centre_x     <= reg_centre_x;
    cfg_centre_y     <= reg_centre_y;
    cfg_coef         <= reg_coef;

    if (!reset_copy_n[RESET_SHADOW]) begin
      cfg_out_strips <= '0;
      cfg_out_rows   <= '0;
      cfg_tiles_x    <= '0;
      cfg_tiles_y    <= '0;
    end
    if (!reset_copy_n[RESET_SHADOW + 1])
      cfg_phase_origin <= '0;
    if (!reset_copy_n[RESET_SHADOW + 2])
      cfg_phase_step <= '0;
    if (!reset_copy_n[RESET_SHADOW + 3])
      cfg_lens_base[0] <= '0;
    if (!reset_copy_n[RESET_SHADOW + 4])
      cfg_lens_base[1] <= '0;
    if (!reset_copy_n[RESET_SHADOW + 5])
      cfg_centre_x <= '0;
    if (!reset_copy_n[RESET_SHADOW + 6])
      cfg_centre_y <= '0;
    for (int k = 0; k < N; k++) begin
      if (!reset_copy_n[RESET_SHADOW + 7 + k]) begin
        cfg_coef[0][k] <= '0;
        cfg_coef[1][k] <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame start and end
  // ---------------------------------------------------------------------------

  // The frame position is counted in columns, rows and strips rather than
  // compared with 16 * strips * rows, which keeps a multiplier out of the
  // path. The compare is registered, so the end test skips frame_start.
  assign frame_end       = frame_busy & ~frame_start & frame_reached & fill_idle;
  assign frame_busy_next = frame_start | (frame_busy & ~frame_end);
  assign row_at_end      = frame_row == frame_rows_last;

  always_ff @(posedge clk) begin
    if (!reset_copy_n[RESET_FRAME]) begin
      frame_start     <= 1'b0;
      frame_busy      <= 1'b0;
      frame_reached   <= 1'b0;
      frame_rows_last <= 12'd0;
    end else begin
      frame_start     <= accept_start;
      frame_busy      <= frame_busy_next;
      frame_reached   <= (frame_strip == cfg_out_strips) | (cfg_out_rows == 12'd0);
      frame_rows_last <= cfg_out_rows - 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_copy_n[RESET_FRAME]) begin
      frame_column <= 4'd0;
      frame_row    <= 12'd0;
      frame_strip  <= 9'd0;
    end else if (accept_start) begin
      frame_column <= 4'd0;
      frame_row    <= 12'd0;
      frame_strip  <= 9'd0;
    end else if (count_event[COUNTER_PIXEL]) begin
      frame_column <= frame_column + 4'd1;
      if (frame_column == 4'd15) begin
        if (row_at_end) begin
          frame_row   <= 12'd0;
          frame_strip <= frame_strip + 9'd1;
        end else begin
          frame_row   <= frame_row + 12'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters and errors
  // ---------------------------------------------------------------------------

  // Events are registered on entry, gated by the frame. Each counter is split
  // in two halves, and the upper half steps on a registered flag that the
  // lower half is all ones, to keep the carry chain to 16 bits.
  always_ff @(posedge clk) begin
    if (!reset_copy_n[RESET_FRAME]) begin
      count_event <= '0;
    end else begin
      count_event[COUNTER_PIXEL]    <= frame_busy & ev_pixel;
      count_event[COUNTER_CYCLE]    <= frame_busy;
      count_event[COUNTER_MISS]     <= frame_busy & ev_demand_miss;
      count_event[COUNTER_PREFETCH] <= frame_busy & ev_prefetch;
      count_event[COUNTER_READ]     <= frame_busy & ev_tile_read;
      count_event[COUNTER_HOLD]     <= frame_busy & hold_active;
      count_event[COUNTER_DROP]     <= frame_busy & ev_desc_drop;
    end
  end

  // Each counter has a clock gate of its own, open on its event, a start
  // or the reset, because most events come a few times a row.
  for (genvar k = 0; k < COUNTER_COUNT; k++) begin : g_counter
    logic counter_clk;

    ouzel_clock_gate u_gate_counter (
      .clk     (clk),
      .enable  (count_event[k] | accept_start | ~reset_copy_n[RESET_FRAME]),
      .scan_en (scan_en),
      .gclk    (counter_clk)
    );

    logic [31:0] count_value;
    logic        count_low_full;

    always_ff @(posedge counter_clk) begin
      if (!reset_copy_n[RESET_FRAME]) begin
        count_value    <= 32'd0;
        count_low_full <= 1'b0;
      end else if (accept_start) begin
        count_value    <= 32'd0;
        count_low_full <= 1'b0;
      end else if (count_event[k]) begin
        count_value[15:0] <= count_value[15:0] + 16'd1;
        count_low_full    <= count_value[15:0] == 16'hFFFE;
        if (count_low_full)
          count_value[31:16] <= count_value[31:16] + 16'd1;
      end
    end

    assign count[k] = count_value;
  end

  always_ff @(posedge clk) begin
    if (!reset_copy_n[RESET_FRAME]) begin
      axi_error  <= 1'b0;
      desc_error <= 1'b0;
    end else if (accept_start) begin
      axi_error  <= 1'b0;
      desc_error <= 1'b0;
    end else begin
      if (ev_axi_error)
        axi_error <= 1'b1;
      if (ev_desc_drop)
        desc_error <= 1'b1;
    end
  end

  // One word, taken in a single cycle. The word is picked by a one-hot copy
  // of the index, because the index itself also addresses the seam table.
  logic [7:0] req_read_select;

  always_ff @(posedge clk) begin
    if (!reset_copy_n[RESET_REQUEST])
      req_read_select <= 8'd0;
    else if (accept)
      req_read_select <= 8'd1 << apb_req_index[2:0];
  end

  always_comb begin
    read_value = {30'd0, desc_error, axi_error} & {32{req_read_select[7]}};
    for (int k = 0; k < COUNTER_COUNT; k++)
      read_value = read_value | (count[k] & {32{req_read_select[k]}});
  end

endmodule
