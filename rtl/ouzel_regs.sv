// ============================================================================
// ouzel_regs.sv   Register block, APB and core halves
// ============================================================================

module ouzel_regs
  import ouzel_pkg::*;
#(
  parameter int N = POLY_TERMS
) (
  input  logic                       clk,
  input  logic                       rst_sync_n,
  input  logic                       apb_clk,
  input  logic                       apb_rst_sync_n,
  input  logic                       scan_en,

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

  // shadow configuration and frame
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

  // ---------------------------------------------------------------------------
  // Crossing signals
  // ---------------------------------------------------------------------------
  logic                    apb_req;
  logic [1:0]              apb_req_kind;
  logic [7:0]              apb_req_index;
  logic [31:0]             apb_req_wdata;
  logic                    core_ack;
  logic                    core_busy;
  logic [31:0]             core_rdata;
  logic                    core_error;
  logic [8:0]              reg_out_strips;
  logic [11:0]             reg_out_rows;
  logic [23:0]             reg_phase_origin;
  logic [23:0]             reg_phase_step;
  logic [8:0]              reg_tiles_x;
  logic [8:0]              reg_tiles_y;
  logic [1:0][39:8]        reg_lens_base;
  logic [1:0][16:0]        reg_centre_x;
  logic [1:0][16:0]        reg_centre_y;
  logic [1:0][N-1:0][19:0] reg_coef;

  // ---------------------------------------------------------------------------
  // APB half
  // ---------------------------------------------------------------------------
  ouzel_regs_apb #(
    .N (N)
  ) u_apb (
    .apb_clk          (apb_clk),
    .apb_rst_sync_n   (apb_rst_sync_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .reg_out_strips   (reg_out_strips),
    .reg_out_rows     (reg_out_rows),
    .reg_phase_origin (reg_phase_origin),
    .reg_phase_step   (reg_phase_step),
    .reg_tiles_x      (reg_tiles_x),
    .reg_tiles_y      (reg_tiles_y),
    .reg_lens_base    (reg_lens_base),
    .reg_centre_x     (reg_centre_x),
    .reg_centre_y     (reg_centre_y),
    .reg_coef         (reg_coef),
    .apb_req          (apb_req),
    .apb_req_kind     (apb_req_kind),
    .apb_req_index    (apb_req_index),
    .apb_req_wdata    (apb_req_wdata),
    .core_ack         (core_ack),
    .core_busy        (core_busy),
    .core_rst_sync_n  (rst_sync_n),
    .core_rdata       (core_rdata),
    .core_error       (core_error)
  );

  // ---------------------------------------------------------------------------
  // Core half
  // ---------------------------------------------------------------------------
  ouzel_regs_core #(
    .N (N)
  ) u_core (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (scan_en),
    .apb_req          (apb_req),
    .apb_req_kind     (apb_req_kind),
    .apb_req_index    (apb_req_index),
    .apb_req_wdata    (apb_req_wdata),
    .core_ack         (core_ack),
    .core_busy        (core_busy),
    .core_rdata       (core_rdata),
    .core_error       (core_error),
    .reg_out_strips   (reg_out_strips),
    .reg_out_rows     (reg_out_rows),
    .reg_phase_origin (reg_phase_origin),
    .reg_phase_step   (reg_phase_step),
    .reg_tiles_x      (reg_tiles_x),
    .reg_tiles_y      (reg_tiles_y),
    .reg_lens_base    (reg_lens_base),
    .reg_centre_x     (reg_centre_x),
    .reg_centre_y     (reg_centre_y),
    .reg_coef         (reg_coef),
    .cfg_out_strips   (cfg_out_strips),
    .cfg_out_rows     (cfg_out_rows),
    .cfg_phase_origin (cfg_phase_origin),
    .cfg_phase_step   (cfg_phase_step),
    .cfg_tiles_x      (cfg_tiles_x),
    .cfg_tiles_y      (cfg_tiles_y),
    .cfg_lens_base    (cfg_lens_base),
    .cfg_centre_x     (cfg_centre_x),
    .cfg_centre_y     (cfg_centre_y),
    .cfg_coef         (cfg_coef),
    .frame_start      (frame_start),
    .frame_busy       (frame_busy),
    .ev_pixel         (ev_pixel),
    .ev_demand_miss   (ev_demand_miss),
    .ev_prefetch      (ev_prefetch),
    .ev_tile_read     (ev_tile_read),
    .hold_active      (hold_active),
    .ev_desc_drop     (ev_desc_drop),
    .ev_axi_error     (ev_axi_error),
    .fill_idle        (fill_idle),
    .tbl_access       (tbl_access),
    .tbl_write        (tbl_write),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_rdata        (tbl_rdata)
  );

endmodule
