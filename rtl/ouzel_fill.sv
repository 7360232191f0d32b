// ============================================================================
// ouzel_fill.sv   Tile reads over AXI and bank writes
// ============================================================================

module ouzel_fill (
  input  logic                  clk,
  input  logic                  rst_sync_n,
  input  logic                  scan_en,
  input  logic [8:0]            cfg_tiles_x,
  input  logic [1:0][39:8]      cfg_lens_base,

  // request queue of both caches
  input  logic [1:0][31:0]      req,
  input  logic [1:0][31:0]      req_demand,
  output logic [1:0]            take,
  output logic [4:0]            take_set,
  output logic [31:0]           take_hot,
  input  logic [1:0][8:0]       take_tx,
  input  logic [1:0][8:0]       take_ty,

  // AXI4 read master
  output logic [39:0]           m_axi_araddr,
  output logic [7:0]            m_axi_arlen,
  output logic [2:0]            m_axi_arsize,
  output logic [1:0]            m_axi_arburst,
  output logic [3:0]            m_axi_arcache,
  output logic [2:0]            m_axi_arprot,
  output logic                  m_axi_arvalid,
  input  logic                  m_axi_arready,
  input  logic [127:0]          m_axi_rdata,
  input  logic [1:0]            m_axi_rresp,
  input  logic                  m_axi_rlast,
  input  logic                  m_axi_rvalid,
  output logic                  m_axi_rready,

  // bank writes
  output logic [1:0]            fill_we,
  output logic [7:0]            fill_addr,
  output logic [255:0]          fill_wdata,
  output logic                  fill_last,

  // hold and status
  output logic                  fill_write_next,
  output logic                  fill_idle,
  output logic                  ev_prefetch,
  output logic                  ev_tile_read,
  output logic                  ev_axi_error
);

  import ouzel_pkg::*;

  assign m_axi_arlen   = AXI_ARLEN;
  assign m_axi_arsize  = AXI_ARSIZE;
  assign m_axi_arburst = AXI_ARBURST;
  assign m_axi_arcache = AXI_ARCACHE;
  assign m_axi_arprot  = AXI_ARPROT;
  assign m_axi_rready  = rst_sync_n;

  // ---------------------------------------------------------------------------
  // Pick: demand lens 0, demand lens 1, prefetch lens 0, prefetch lens 1
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    ISSUE_PICK,
    ISSUE_TAKE,
    ISSUE_MULTIPLY,
    ISSUE_INDEX,
    ISSUE_ADD,
    ISSUE_ADDRESS
  } issue_state_t;

  issue_state_t fill_state;
  logic [3:0]   slot_count;

  logic [3:0][31:0] pick_vector;
  logic [3:0]       pick_any;
  logic [1:0]       pick_class;
  logic [31:0]      pick_bits;
  logic [4:0]       pick_set;
  logic [31:0]      pick_hot;
  logic             pick_go;

  assign pick_vector = {req[1], req[0], req_demand[1], req_demand[0]};

  always_comb begin
    for (int v = 0; v < 4; v++)
      pick_any[v] = |pick_vector[v];
    pick_class = 2'd3;
    if (pick_any[2])
      pick_class = 2'd2;
    if (pick_any[1])
      pick_class = 2'd1;
    if (pick_any[0])
      pick_class = 2'd0;
    pick_bits = pick_vector[pick_class];
    pick_set  = 5'd0;
    for (int s = 31; s >= 0; s--) begin
      if (pick_bits[s])
        pick_set = 5'(s);
    end
    pick_hot = pick_bits & (~pick_bits + 32'd1);
  end

  assign pick_go = (fill_state == ISSUE_PICK) & |pick_any & (slot_count < 4'(AXI_MAX_READS));

  // ---------------------------------------------------------------------------
  // Address pipeline
  // ---------------------------------------------------------------------------
  logic [3:0]      fill_pick_lens;
  logic [4:0]      fill_pick_set;
  logic [31:0]     fill_pick_hot;
  logic            fill_pick_prefetch;
  logic [3:0][8:0] fill_tiles_x;
  logic [8:0]      fill_tx;
  logic [8:0]      fill_ty;
  logic [13:0]     fill_product_low;
  logic [12:0]     fill_product_high;
  logic [17:0]     fill_index;
  logic [39:8]     fill_tile_base;
  logic            fill_ar_valid;
  logic            ar_done;

  assign take     = {2{fill_state == ISSUE_TAKE}} & {fill_pick_lens[0], ~fill_pick_lens[0]};
  assign take_set = fill_pick_set;
  assign take_hot = fill_pick_hot;
  assign ar_done  = fill_ar_valid & m_axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fill_state    <= ISSUE_PICK;
      fill_ar_valid <= 1'b0;
    end else begin
      case (fill_state)
        ISSUE_PICK:
          if (pick_go)
            fill_state <= ISSUE_TAKE;
        ISSUE_TAKE:
          fill_state <= ISSUE_MULTIPLY;
        ISSUE_MULTIPLY:
          fill_state <= ISSUE_INDEX;
        ISSUE_INDEX:
          fill_state <= ISSUE_ADD;
        ISSUE_ADD: begin
          fill_state    <= ISSUE_ADDRESS;
          fill_ar_valid <= 1'b1;
        end
        default:
          if (ar_done) begin
            fill_state    <= ISSUE_PICK;
            fill_ar_valid <= 1'b0;
          end
      endcase
    end
  end

  // The lens of the pick is kept in four copies: the take and the slot, the
  // tile coordinates, and the two halves of the base address.
  (* keep *)
  always_ff @(posedge clk) begin
    if (pick_go)
      fill_pick_lens <= {4{pick_class[0]}};
  end

  always_ff @(posedge clk) begin
    if (pick_go) begin
      fill_pick_set      <= pick_set;
      fill_pick_hot      <= pick_hot;
      fill_pick_prefetch <= pick_class[1];
    end
  end

  // One copy of the grid width per partial product. The copies lag the
  // shadow configuration by a cycle, which is harmless because the first
  // read of a frame is picked long after its start.
  (* keep *)
  always_ff @(posedge clk) begin
    fill_tiles_x <= {4{cfg_tiles_x}};
  end

  logic [39:8] lens_base;

  assign lens_base[39:24] = fill_pick_lens[3] ? cfg_lens_base[1][39:24] : cfg_lens_base[0][39:24];
  assign lens_base[23:8]  = fill_pick_lens[2] ? cfg_lens_base[1][23:8] : cfg_lens_base[0][23:8];

  always_ff @(posedge clk) begin
    if (fill_state == ISSUE_TAKE) begin
      fill_tx <= take_tx[fill_pick_lens[1]];
      fill_ty <= take_ty[fill_pick_lens[1]];
    end
    if (fill_state == ISSUE_MULTIPLY) begin
      fill_product_low  <= 14'(fill_ty[2:0] * fill_tiles_x[0]) + (14'(fill_ty[4:3] * fill_tiles_x[1]) << 3);
      fill_product_high <= 13'(fill_ty[6:5] * fill_tiles_x[2]) + (13'(fill_ty[8:7] * fill_tiles_x[3]) << 2);
    end
    if (fill_state == ISSUE_INDEX)
      fill_index <= 18'(fill_product_low) + {fill_product_high, 5'd0} + 18'(fill_tx);
    if (fill_state == ISSUE_ADD)
      fill_tile_base <= lens_base + 32'(fill_index);
  end

  assign m_axi_araddr  = {fill_tile_base, 8'h00};
  assign m_axi_arvalid = fill_ar_valid & rst_sync_n;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ev_tile_read <= 1'b0;
      ev_prefetch  <= 1'b0;
    end else begin
      ev_tile_read <= ar_done;
      ev_prefetch  <= ar_done & fill_pick_prefetch;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot FIFO of accepted reads, (lens, set)
  // ---------------------------------------------------------------------------
  logic [7:0][5:0] fill_slot;
  logic [2:0]      slot_write;
  logic [1:0][2:0] slot_read;
  logic [5:0]      slot_head;
  logic [3:0]      fill_beat;
  logic            beat;
  logic            slot_pop;

  // R channel port register
  logic         fill_r_valid;
  logic [127:0] fill_r_data;
  logic         fill_r_error;

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      fill_r_valid <= 1'b0;
    else
      fill_r_valid <= m_axi_rvalid;
  end

  always_ff @(posedge clk) begin
    fill_r_data  <= m_axi_rdata;
    fill_r_error <= m_axi_rresp != 2'b00;
  end

  // A read counts as outstanding until its last beat has passed the port
  // register, so the count moves by one either way from precomputed values.
  logic [3:0] slot_count_up;
  logic [3:0] slot_count_down;

  // the head is read through two copies of the read pointer, three bits each
  logic [5:0] slot_upper;
  logic [5:0] slot_lower;

  assign slot_upper      = fill_slot[slot_read[1]];
  assign slot_lower      = fill_slot[slot_read[0]];
  assign slot_head       = {slot_upper[5:3], slot_lower[2:0]};
  assign beat            = fill_r_valid & (slot_count != 4'd0);
  assign slot_pop        = beat & (fill_beat == 4'd15);
  assign slot_count_up   = slot_count + 4'd1;
  assign slot_count_down = slot_count - 4'd1;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      slot_read <= '0;
    else if (slot_pop)
      slot_read <= {slot_read[1] + 3'd1, slot_read[0] + 3'd1};
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slot_write <= 3'd0;
      slot_count <= 4'd0;
      fill_beat  <= 4'd0;
    end else begin
      if (ar_done)
        slot_write <= slot_write + 3'd1;
      if (ar_done & ~slot_pop)
        slot_count <= slot_count_up;
      else if (slot_pop & ~ar_done)
        slot_count <= slot_count_down;
      if (beat)
        fill_beat <= fill_beat + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_done)
      fill_slot[slot_write] <= {fill_pick_lens[0], fill_pick_set};
  end

  // ---------------------------------------------------------------------------
  // Beat buffer and bank writes
  // ---------------------------------------------------------------------------
  // Beat k goes to entry k mod 4. Write A (word x[2] = 0) follows beat 4j+2
  // and write B (x[2] = 1) beat 4j+3. Each is announced in the cycle after
  // its beat leaves the port register and made in the cycle after that,
  // while the hold is set.
  logic [127:0]      fill_buffer [4];
  logic              announce;
  logic              fill_n_valid;
  logic              fill_n_lens;
  logic [7:0]        fill_n_addr;
  logic              fill_n_last;
  logic [15:0]       fill_w_word;

  assign announce = beat & fill_beat[1];

  // one clock gate per buffer entry, opened by the beat that it stores
  for (genvar k = 0; k < 4; k++) begin : g_buffer
    logic entry_clk;

    ouzel_clock_gate u_gate (
      .clk     (clk),
      .enable  (beat & (fill_beat[1:0] == 2'(k))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [127:0] fill_beat_data;

    always_ff @(posedge entry_clk) begin
      fill_beat_data <= fill_r_data;
    end

    assign fill_buffer[k] = fill_beat_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      fill_n_valid <= 1'b0;
      fill_we      <= 2'b00;
      ev_axi_error <= 1'b0;
    end else begin
      fill_n_valid <= announce;
      fill_we      <= {fill_n_valid & fill_n_lens, fill_n_valid & ~fill_n_lens};
      ev_axi_error <= beat & fill_r_error;
    end
  end

  always_ff @(posedge clk) begin
    if (announce) begin
      fill_n_lens <= slot_head[5];
      fill_n_addr <= {slot_head[4:0], fill_beat[3:2], fill_beat[0]};
      fill_n_last <= fill_beat == 4'd15;
    end
    if (fill_n_valid) begin
      fill_addr <= fill_n_addr;
      fill_last <= fill_n_last;
    end
  end

  // the word select is kept in one copy per 16 bits of each beat
  (* keep *)
  always_ff @(posedge clk) begin
    if (fill_n_valid)
      fill_w_word <= {16{fill_n_addr[0]}};
  end

  assign fill_write_next = fill_n_valid;

  // bank {y[0], x[0]} from the beat of row parity y[0]
  logic [127:0] upper_beat;
  logic [127:0] lower_beat;

  for (genvar k = 0; k < 8; k++) begin : g_word
    assign upper_beat[16*k +: 16] = fill_w_word[k] ? fill_buffer[1][16*k +: 16] : fill_buffer[0][16*k +: 16];
    assign lower_beat[16*k +: 16] = fill_w_word[8+k] ? fill_buffer[3][16*k +: 16] : fill_buffer[2][16*k +: 16];
  end
  assign fill_wdata = {lower_beat[127:96], lower_beat[63:32],
                       lower_beat[95:64],  lower_beat[31:0],
                       upper_beat[127:96], upper_beat[63:32],
                       upper_beat[95:64],  upper_beat[31:0]};

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      fill_idle <= 1'b1;
    else
      fill_idle <= (fill_state == ISSUE_PICK) & (slot_count == 4'd0) & ~|req
                 & ~fill_n_valid & ~|fill_we;
  end

endmodule
