// ============================================================================
// ouzel_pkg.sv   Shared parameters and constants
// ============================================================================

package ouzel_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  parameter int POLY_TERMS     = 4;
  parameter int POLY_TERMS_MIN = 4;
  parameter int POLY_TERMS_MAX = 6;

  // ---------------------------------------------------------------------------
  // Formats
  // ---------------------------------------------------------------------------
  parameter int CHANNEL_BITS    = 10;
  parameter int PIXEL_BITS      = 30;
  parameter int COORD_BITS      = 17;
  parameter int COORD_FRAC_BITS = 5;
  parameter int WEIGHT_BITS     = 9;
  parameter int COEF_BITS       = 20;
  parameter int PHASE_BITS      = 24;
  parameter int VECTOR_BITS     = 16;
  parameter int STRIP_WIDTH     = 16;

  // pass kind carried with every item
  parameter logic [1:0] KIND_SINGLE = 2'd0;
  parameter logic [1:0] KIND_FIRST  = 2'd1;
  parameter logic [1:0] KIND_SECOND = 2'd2;

  // ---------------------------------------------------------------------------
  // Descriptor fields
  // ---------------------------------------------------------------------------
  parameter int DESC_BITS       = 160;
  parameter int DESC_ROW_LSB    = 144;
  parameter int DESC_FIFO_DEPTH = 4;

  // ---------------------------------------------------------------------------
  // AXI read burst constants
  // ---------------------------------------------------------------------------
  parameter logic [7:0] AXI_ARLEN     = 8'd15;
  parameter logic [2:0] AXI_ARSIZE    = 3'd4;
  parameter logic [1:0] AXI_ARBURST   = 2'd1;
  parameter logic [3:0] AXI_ARCACHE   = 4'b0010;
  parameter logic [2:0] AXI_ARPROT    = 3'b000;
  parameter int         AXI_MAX_READS = 8;

  // ---------------------------------------------------------------------------
  // Register map (byte addresses)
  // ---------------------------------------------------------------------------
  parameter logic [31:0] ID_VALUE = 32'h5354_0000;

  parameter logic [11:0] ADDR_ID             = 12'h000;
  parameter logic [11:0] ADDR_CONTROL        = 12'h004;
  parameter logic [11:0] ADDR_STATUS         = 12'h008;
  parameter logic [11:0] ADDR_ERRORS         = 12'h00C;
  parameter logic [11:0] ADDR_OUT_STRIPS     = 12'h010;
  parameter logic [11:0] ADDR_OUT_ROWS       = 12'h014;
  parameter logic [11:0] ADDR_PHASE_ORIGIN   = 12'h018;
  parameter logic [11:0] ADDR_PHASE_STEP     = 12'h01C;
  parameter logic [11:0] ADDR_SRC_TILES      = 12'h020;
  parameter logic [11:0] ADDR_LENS0_BASE_LO  = 12'h024;
  parameter logic [11:0] ADDR_LENS0_BASE_HI  = 12'h028;
  parameter logic [11:0] ADDR_LENS1_BASE_LO  = 12'h02C;
  parameter logic [11:0] ADDR_LENS1_BASE_HI  = 12'h030;
  parameter logic [11:0] ADDR_LENS0_CENTRE_X = 12'h034;
  parameter logic [11:0] ADDR_LENS0_CENTRE_Y = 12'h038;
  parameter logic [11:0] ADDR_LENS1_CENTRE_X = 12'h03C;
  parameter logic [11:0] ADDR_LENS1_CENTRE_Y = 12'h040;
  parameter logic [11:0] ADDR_LENS0_COEF     = 12'h080;
  parameter logic [11:0] ADDR_LENS1_COEF     = 12'h0A0;
  parameter logic [11:0] ADDR_PIXEL_COUNT    = 12'h0C0;
  parameter logic [11:0] ADDR_CYCLE_COUNT    = 12'h0C4;
  parameter logic [11:0] ADDR_DEMAND_MISSES  = 12'h0C8;
  parameter logic [11:0] ADDR_PREFETCHES     = 12'h0CC;
  parameter logic [11:0] ADDR_TILE_READS     = 12'h0D0;
  parameter logic [11:0] ADDR_HOLD_CYCLES    = 12'h0D4;
  parameter logic [11:0] ADDR_DESC_DROPPED   = 12'h0D8;
  parameter logic [11:0] ADDR_SEAM_TABLE     = 12'h400;

  // counter index, as read through the core handshake
  parameter int         COUNTER_COUNT    = 7;
  parameter logic [2:0] COUNTER_PIXEL    = 3'd0;
  parameter logic [2:0] COUNTER_CYCLE    = 3'd1;
  parameter logic [2:0] COUNTER_MISS     = 3'd2;
  parameter logic [2:0] COUNTER_PREFETCH = 3'd3;
  parameter logic [2:0] COUNTER_READ     = 3'd4;
  parameter logic [2:0] COUNTER_HOLD     = 3'd5;
  parameter logic [2:0] COUNTER_DROP     = 3'd6;

endpackage
