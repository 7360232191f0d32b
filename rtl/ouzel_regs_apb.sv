// ============================================================================
// ouzel_regs_apb.sv   APB register slave, configuration and requests
// ============================================================================

module ouzel_regs_apb
  import ouzel_pkg::*;
#(
  parameter int N = POLY_TERMS
) (
  input  logic                       apb_clk,
  input  logic                       apb_rst_sync_n,

  // APB4 slave
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  input  logic [3:0]                 apb_pstrb,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  // configuration, static while BUSY
  output logic [8:0]                 reg_out_strips,
  output logic [11:0]                reg_out_rows,
  output logic [23:0]                reg_phase_origin,
  output logic [23:0]                reg_phase_step,
  output logic [8:0]                 reg_tiles_x,
  output logic [8:0]                 reg_tiles_y,
  output logic [1:0][39:8]           reg_lens_base,
  output logic [1:0][16:0]           reg_centre_x,
  output logic [1:0][16:0]           reg_centre_y,
  output logic [1:0][N-1:0][19:0]    reg_coef,

  // request to the core, payload held while the request is high
  output logic                       apb_req,
  output logic [1:0]                 apb_req_kind,
  output logic [7:0]                 apb_req_index,
  output logic [31:0]                apb_req_wdata,

  // from the core
  input  logic                       core_ack,
  input  logic                       core_busy,
  input  logic                       core_rst_sync_n,
  input  logic [31:0]                core_rdata,
  input  logic                       core_error
);

  // ---------------------------------------------------------------------------
  // Request kinds
  // ---------------------------------------------------------------------------
  localparam logic [1:0] REQ_START      = 2'd0;
  localparam logic [1:0] REQ_REG_READ   = 2'd1;
  localparam logic [1:0] REQ_SEAM_READ  = 2'd2;
  localparam logic [1:0] REQ_SEAM_WRITE = 2'd3;

  // ---------------------------------------------------------------------------
  // Reset copies
  // ---------------------------------------------------------------------------
  // One level of kept copies below the synchronizer, one for each group of
  // configuration registers. The transfer and request state stays on the
  // synchronizer output itself, so that the APB domain still leaves reset on
  // the second apb_clk edge for an access that starts right after it. Its
  // reset merges with the end of a transfer, so it takes only a few sinks.
  localparam int RESET_CONFIG  = 0;
  localparam int CONFIG_GROUPS = 7 + N;
  localparam int RESET_COPIES  = CONFIG_GROUPS;

  logic [RESET_COPIES-1:0] reset_copy_n;

  for (genvar k = 0; k < RESET_COPIES; k++) begin : g_reset
    (* keep *)
    always_ff @(posedge apb_clk) begin
      reset_copy_n[k] <= apb_rst_sync_n;
    end
  end

  // ---------------------------------------------------------------------------
  // Synchronizers from the core
  // ---------------------------------------------------------------------------
  logic ack_sync;
  logic busy_sync;
  logic core_run_sync;
  logic core_reset;

  ouzel_sync2 u_sync_ack (
    .clk (apb_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  ouzel_sync2 u_sync_busy (
    .clk (apb_clk),
    .d   (core_busy),
    .q   (busy_sync)
  );

  ouzel_sync2 u_sync_core_reset (
    .clk (apb_clk),
    .d   (core_rst_sync_n),
    .q   (core_run_sync)
  );

  assign core_reset = ~core_run_sync;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  logic        start_pending;
  logic        req_is_start;
  logic        access_wait;
  logic        resp_ready;
  logic        resp_error;
  logic [31:0] resp_rdata;
  logic        busy;

  assign busy = ~core_reset & (start_pending | busy_sync);

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  logic        transfer_start;
  logic        access_end;
  logic [9:0]  word;
  logic        aligned;
  logic        hit_id;
  logic        hit_control;
  logic        hit_status;
  logic        hit_errors;
  logic        hit_counter;
  logic        hit_seam;
  logic        hit_config;
  logic        hit_coef0;
  logic        hit_coef1;
  logic [2:0]  coef_index;
  logic        is_core;
  logic        refused;
  logic [31:0] local_rdata;
  logic [1:0]  access_kind;
  logic [7:0]  access_index;

  // A transfer is taken in any cycle with psel and no response under way,
  // not only in its setup phase, because a setup phase that falls in the
  // reset release is never seen and its access phase must still complete.
  assign transfer_start = apb_psel & ~resp_ready & ~access_wait;
  assign access_end     = apb_psel & apb_penable & resp_ready;
  assign word           = apb_paddr[11:2];
  assign aligned        = apb_paddr[1:0] == 2'b00;
  assign coef_index     = word[2:0];

  assign hit_id      = aligned & (apb_paddr == ADDR_ID);
  assign hit_control = aligned & (apb_paddr == ADDR_CONTROL);
  assign hit_status  = aligned & (apb_paddr == ADDR_STATUS);
  assign hit_errors  = aligned & (apb_paddr == ADDR_ERRORS);
  assign hit_counter = aligned & (apb_paddr >= ADDR_PIXEL_COUNT) & (apb_paddr <= ADDR_DESC_DROPPED);
  assign hit_seam    = aligned & (apb_paddr[11:10] == 2'b01);
  assign hit_coef0   = aligned & (apb_paddr[11:5] == ADDR_LENS0_COEF[11:5]) & (32'(coef_index) < N);
  assign hit_coef1   = aligned & (apb_paddr[11:5] == ADDR_LENS1_COEF[11:5]) & (32'(coef_index) < N);
  assign hit_config  = aligned & (((apb_paddr >= ADDR_OUT_STRIPS) & (apb_paddr <= ADDR_LENS1_CENTRE_Y))
                                  | hit_coef0
                                  | hit_coef1);

  assign is_core = hit_errors | hit_counter | hit_seam;

  always_comb begin
    refused = 1'b0;
    if (!(hit_id | hit_control | hit_status | is_core | hit_config))
      refused = 1'b1;
    if (apb_pwrite & (hit_id | hit_status | hit_errors | hit_counter))
      refused = 1'b1;
    if (apb_pwrite & busy & (hit_config | hit_control))
      refused = 1'b1;
    if (hit_seam & busy)
      refused = 1'b1;
    if (hit_seam & apb_pwrite & (apb_pstrb != 4'b1111))
      refused = 1'b1;
    if (is_core & core_reset)
      refused = 1'b1;
  end

  // local read mux
  always_comb begin
    local_rdata = 32'd0;
    case (apb_paddr)
      ADDR_ID:             local_rdata = ID_VALUE + 32'(N);
      ADDR_STATUS:         local_rdata = {30'd0, core_reset, busy};
      ADDR_OUT_STRIPS:     local_rdata = {23'd0, reg_out_strips};
      ADDR_OUT_ROWS:       local_rdata = {20'd0, reg_out_rows};
      ADDR_PHASE_ORIGIN:   local_rdata = {8'd0, reg_phase_origin};
      ADDR_PHASE_STEP:     local_rdata = {8'd0, reg_phase_step};
      ADDR_SRC_TILES:      local_rdata = {7'd0, reg_tiles_y, 7'd0, reg_tiles_x};
      ADDR_LENS0_BASE_LO:  local_rdata = {reg_lens_base[0][31:8], 8'd0};
      ADDR_LENS0_BASE_HI:  local_rdata = {24'd0, reg_lens_base[0][39:32]};
      ADDR_LENS1_BASE_LO:  local_rdata = {reg_lens_base[1][31:8], 8'd0};
      ADDR_LENS1_BASE_HI:  local_rdata = {24'd0, reg_lens_base[1][39:32]};
      ADDR_LENS0_CENTRE_X: local_rdata = {15'd0, reg_centre_x[0]};
      ADDR_LENS0_CENTRE_Y: local_rdata = {15'd0, reg_centre_y[0]};
      ADDR_LENS1_CENTRE_X: local_rdata = {15'd0, reg_centre_x[1]};
      ADDR_LENS1_CENTRE_Y: local_rdata = {15'd0, reg_centre_y[1]};
      default:             local_rdata = 32'd0;
    endcase
    for (int k = 0; k < N; k++) begin
      if (apb_paddr == ADDR_LENS0_COEF + 12'(4 * k))
        local_rdata = {12'd0, reg_coef[0][k]};
      if (apb_paddr == ADDR_LENS1_COEF + 12'(4 * k))
        local_rdata = {12'd0, reg_coef[1][k]};
    end
  end

  // core request payload for this access
  always_comb begin
    access_kind  = REQ_REG_READ;
    access_index = 8'd7;
    if (hit_counter)
      access_index = {5'd0, 3'(word - ADDR_PIXEL_COUNT[11:2])};
    if (hit_seam) begin
      access_kind  = apb_pwrite ? REQ_SEAM_WRITE : REQ_SEAM_READ;
      access_index = word[7:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Request channel
  // ---------------------------------------------------------------------------
  // A request is raised only when the previous four-phase cycle has fully
  // returned to zero on both sides. Any pending start goes first.
  logic channel_free;
  logic launch_start;
  logic launch_access;

  assign channel_free  = ~apb_req & ~ack_sync & ~core_reset;
  assign launch_start  = channel_free & start_pending;
  assign launch_access = channel_free & ~start_pending & access_wait;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_sync_n) begin
      apb_req      <= 1'b0;
      req_is_start <= 1'b0;
    end else if (core_reset) begin
      apb_req      <= 1'b0;
      req_is_start <= 1'b0;
    end else if (launch_start | launch_access) begin
      apb_req      <= 1'b1;
      req_is_start <= launch_start;
    end else if (apb_req & ack_sync) begin
      apb_req      <= 1'b0;
      req_is_start <= 1'b0;
    end
  end

  // payload has no reset, so that it stays put across either reset
  always_ff @(posedge apb_clk) begin
    if (launch_start) begin
      apb_req_kind  <= REQ_START;
      apb_req_index <= 8'd0;
      apb_req_wdata <= 32'd0;
    end else if (launch_access) begin
      apb_req_kind  <= access_kind;
      apb_req_index <= access_index;
      apb_req_wdata <= apb_pwdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------
  logic start_write;

  assign start_write = access_end & apb_pwrite & hit_control & ~resp_error & apb_pstrb[0] & apb_pwdata[0];

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_sync_n)
      start_pending <= 1'b0;
    else if (core_reset)
      start_pending <= 1'b0;
    else if (start_write)
      start_pending <= 1'b1;
    else if (apb_req & req_is_start & ack_sync)
      start_pending <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Transfer response
  // ---------------------------------------------------------------------------
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_sync_n) begin
      access_wait <= 1'b0;
      resp_ready  <= 1'b0;
      resp_error  <= 1'b0;
      resp_rdata  <= 32'd0;
    end else if (access_end) begin
      resp_ready  <= 1'b0;
      resp_error  <= 1'b0;
      resp_rdata  <= 32'd0;
    end else if (transfer_start) begin
      if (refused | ~is_core) begin
        resp_ready <= 1'b1;
        resp_error <= refused;
        resp_rdata <= (refused | apb_pwrite) ? 32'd0 : local_rdata;
      end else begin
        access_wait <= 1'b1;
      end
    end else if (access_wait & core_reset) begin
      access_wait <= 1'b0;
      resp_ready  <= 1'b1;
      resp_error  <= 1'b1;
      resp_rdata  <= 32'd0;
    end else if (access_wait & apb_req & ~req_is_start & ack_sync) begin
      access_wait <= 1'b0;
      resp_ready  <= 1'b1;
      resp_error  <= core_error;
      resp_rdata  <= (core_error | apb_pwrite) ? 32'd0 : core_rdata;
    end
  end

  assign apb_pready  = apb_rst_sync_n & resp_ready;
  assign apb_pslverr = apb_pready & resp_error;
  assign apb_prdata  = resp_rdata;

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------
  logic        config_write;
  logic [31:0] write_mask;
  logic [31:0] write_word;

  assign config_write = access_end & apb_pwrite & hit_config & ~resp_error;
  assign write_mask   = {{8{apb_pstrb[3]}}, {8{apb_pstrb[2]}}, {8{apb_pstrb[1]}}, {8{apb_pstrb[0]}}};
  assign write_word   = (local_rdata & ~write_mask) | (apb_pwdata & write_mask);

  // each group is cleared by its own reset copy
  always_ff @(posedge apb_clk) begin
    if (config_write) begin
      case (apb_paddr)
        ADDR_OUT_STRIPS:     reg_out_strips           <= write_word[8:0];
        ADDR_OUT_ROWS:       reg_out_rows             <= write_word[11:0];
        ADDR_PHASE_ORIGIN:   reg_phase_origin         <= write_word[23:0];
        ADDR_PHASE_STEP:     reg_phase_step           <= write_word[23:0];
        ADDR_SRC_TILES: begin
          reg_tiles_x <= write_word[8:0];
          reg_tiles_y <= write_word[24:16];
        end
        ADDR_LENS0_BASE_LO:  reg_lens_base[0][31:8]   <= write_word[31:8];
        ADDR_LENS0_BASE_HI:  reg_lens_base[0][39:32]  <= write_word[7:0];
        ADDR_LENS1_BASE_LO:  reg_lens_base[1][31:8]   <= write_word[31:8];
        ADDR_LENS1_BASE_HI:  reg_lens_base[1][39:32]  <= write_word[7:0];
        ADDR_LENS0_CENTRE_X: reg_centre_x[0]          <= write_word[16:0];
        ADDR_LENS0_CENTRE_Y: reg_centre_y[0]          <= write_word[16:0];
        ADDR_LENS1_CENTRE_X: reg_centre_x[1]          <= write_word[16:0];
        ADDR_LENS1_CENTRE_Y: reg_centre_y[1]          <= write_word[16:0];
        default: begin
          for (int k = 0; k < N; k++) begin
            if (apb_paddr == ADDR_LENS0_COEF + 12'(4 * k))
              reg_coef[0][k] <= write_word[19:0];
            if (apb_paddr == ADDR_LENS1_COEF + 12'(4 * k))
              reg_coef[1][k] <= write_word[19:0];
          end
        end
      endcase
    end

    if (!reset_copy_n[RESET_CONFIG]) begin
      reg_out_strips <= '0;
      reg_out_rows   <= '0;
      reg_tiles_x    <= '0;
      reg_tiles_y    <= '0;
    end
    if (!reset_copy_n[RESET_CONFIG + 1])
      reg_phase_origin <= '0;
    if (!reset_copy_n[RESET_CONFIG + 2])
      reg_phase_step <= '0;
    if (!reset_copy_n[RESET_CONFIG + 3])
      reg_lens_base[0] <= '0;
    if (!reset_copy_n[RESET_CONFIG + 4])
      reg_lens_base[1] <= '0;
    if (!reset_copy_n[RESET_CONFIG + 5])
      reg_centre_x <= '0;
    if (!reset_copy_n[RESET_CONFIG + 6])
      reg_centre_y <= '0;
    for (int k = 0; k < N; k++) begin
      if (!reset_copy_n[RESET_CONFIG + 7 + k]) begin
        reg_coef[0][k] <= '0;
        reg_coef[1][k] <= '0;
      end
    end
  end

endmodule
