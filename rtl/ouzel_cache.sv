// ============================================================================
// ouzel_cache.sv   Lens tile cache, lookup and window read
// ============================================================================

module ouzel_cache #(
  parameter logic LENS = 1'b0
) (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic [1:0]   run,
  input  logic         t_run,
  input  logic         frame_start,
  input  logic [8:0]   cfg_tiles_x,
  input  logic [8:0]   cfg_tiles_y,

  // pass in T
  input  logic         t_valid,
  input  logic         t_lens,
  input  logic [16:0]  t_sx,
  input  logic [16:0]  t_sy,
  input  logic [8:0]   t_w,
  input  logic [1:0]   t_kind,
  input  logic         t_last,
  input  logic         t_first,
  input  logic         t_catch,

  // hold causes
  output logic         miss,
  output logic         waiting,

  // request queue
  output logic [31:0]  req,
  output logic [31:0]  req_demand,
  input  logic         take,
  input  logic [4:0]   take_set,
  output logic [8:0]   take_tx,
  output logic [8:0]   take_ty,

  // bank writes
  input  logic         fill_we,
  input  logic [7:0]   fill_addr,
  input  logic [255:0] fill_wdata,
  input  logic         fill_last,

  // window, all zero without a pass
  output logic         d_valid,
  output logic [29:0]  d_p00,
  output logic [29:0]  d_p10,
  output logic [29:0]  d_p01,
  output logic [29:0]  d_p11,
  output logic [4:0]   d_fx,
  output logic [4:0]   d_fy,
  output logic [8:0]   d_w,
  output logic [1:0]   d_kind,
  output logic         d_last,
  output logic         d_first
);

  // ---------------------------------------------------------------------------
  // Tag table
  // ---------------------------------------------------------------------------
  logic [31:0][12:0] entry_tag;
  logic [31:0]       entry_valid;
  logic [31:0]       entry_pending;
  logic [31:0]       entry_first;
  logic [31:0]       entry_req;
  logic [31:0]       entry_demand;
  logic [31:0]       entry_wait;

  assign req        = entry_req;
  assign req_demand = entry_req & entry_demand;
  assign waiting    = |entry_wait;

  // tile of a pending set for the fill's address
  logic [12:0] take_tag;

  assign take_tag = entry_tag[take_set];
  assign take_tx  = {take_tag[12:6], take_set[1:0]};
  assign take_ty  = {take_tag[5:0], take_set[4:2]};

  // grid edges, static during a frame
  logic [8:0] cache_cfg_x_last;
  logic [8:0] cache_cfg_y_last;

  always_ff @(posedge clk) begin
    cache_cfg_x_last <= cfg_tiles_x - 9'd1;
    cache_cfg_y_last <= cfg_tiles_y - 9'd1;
  end

  // ---------------------------------------------------------------------------
  // T, window tiles
  // ---------------------------------------------------------------------------
  // Lane {row, column}: 0 is (tx0, ty0), 1 (tx1, ty0), 2 (tx0, ty1), 3 (tx1, ty1).
  logic [8:0]       tx0;
  logic [8:0]       ty0;
  logic [2:0]       cx;
  logic [2:0]       cy;
  logic             step_x;
  logic             step_y;
  logic [8:0]       tx1;
  logic [8:0]       ty1;
  logic [3:0][4:0]  lane_set;
  logic [3:0][12:0] lane_tag;
  logic [3:0]       lane_hit;
  logic [3:0]       lane_pend;
  logic [3:0]       lane_first;
  logic             lookup;
  logic             any_miss;

  assign tx0    = t_sx[16:8];
  assign ty0    = t_sy[16:8];
  assign cx     = t_sx[7:5];
  assign cy     = t_sy[7:5];
  assign step_x = (cx == 3'd7) & (tx0 != cache_cfg_x_last);
  assign step_y = (cy == 3'd7) & (ty0 != cache_cfg_y_last);
  assign tx1    = tx0 + 9'(step_x);
  assign ty1    = ty0 + 9'(step_y);

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [8:0] tx;
      logic [8:0] ty;
      tx = l[0] ? tx1 : tx0;
      ty = l[1] ? ty1 : ty0;
      lane_set[l]   = {ty[2:0], tx[1:0]};
      lane_tag[l]   = {tx[8:2], ty[8:3]};
      lane_hit[l]   = entry_valid[lane_set[l]] & (entry_tag[lane_set[l]] == lane_tag[l]);
      lane_pend[l]  = entry_pending[lane_set[l]];
      lane_first[l] = lane_hit[l] & entry_first[lane_set[l]];
    end
  end

  assign lookup   = t_valid & t_run & (t_lens == LENS);
  assign any_miss = ~&lane_hit;

  // ---------------------------------------------------------------------------
  // T, bank read addresses
  // ---------------------------------------------------------------------------
  // Bank {y[0], x[0]} holds the window pixel whose parities match, which is
  // in the second column when x[0] differs from the window's first column.
  logic [3:0][7:0]  bank_read_addr;
  logic [3:0]       bank_half;
  logic [3:0]       bank_ce;
  logic [3:0][7:0]  bank_addr;
  logic [3:0][63:0] bank_rdata;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic       second_x;
      logic       second_y;
      logic [2:0] col;
      logic [2:0] row;
      second_x = b[0] ^ cx[0];
      second_y = b[1] ^ cy[0];
      col      = cx + 3'(second_x);
      row      = cy + 3'(second_y);
      bank_read_addr[b] = {lane_set[{second_y, second_x}], row[2:1], col[2]};
      bank_half[b]      = col[1];
      bank_ce[b]        = lookup | fill_we;
      bank_addr[b]      = fill_we ? fill_addr : bank_read_addr[b];
    end
  end

  ouzel_bank_ram u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (fill_we),
    .addr  (bank_addr[0]),
    .wdata (fill_wdata[63:0]),
    .rdata (bank_rdata[0])
  );

  ouzel_bank_ram u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (fill_we),
    .addr  (bank_addr[1]),
    .wdata (fill_wdata[127:64]),
    .rdata (bank_rdata[1])
  );

  ouzel_bank_ram u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (fill_we),
    .addr  (bank_addr[2]),
    .wdata (fill_wdata[191:128]),
    .rdata (bank_rdata[2])
  );

  ouzel_bank_ram u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (fill_we),
    .addr  (bank_addr[3]),
    .wdata (fill_wdata[255:192]),
    .rdata (bank_rdata[3])
  );

  // ---------------------------------------------------------------------------
  // T registers
  // ---------------------------------------------------------------------------
  logic             t_clk;
  logic             cache_t_valid;
  logic             cache_t_miss;
  logic [3:0][4:0]  cache_t_lane_set;
  logic [3:0][12:0] cache_t_lane_tag;
  logic [3:0]       cache_t_lane_hit;
  logic [3:0]       cache_t_lane_pend;
  logic [3:0]       cache_t_lane_first;
  logic [3:0]       cache_t_half;
  logic             cache_t_cx0;
  logic             cache_t_cy0;
  logic [11:0]      cache_t_ix;
  logic [4:0]       cache_t_fx;
  logic [4:0]       cache_t_fy;
  logic [8:0]       cache_t_w;
  logic [1:0]       cache_t_kind;
  logic             cache_t_last;
  logic             cache_t_first;

  ouzel_clock_gate u_gate_t (
    .clk     (clk),
    .enable  (run[0] | ~rst_sync_n),
    .scan_en (scan_en),
    .gclk    (t_clk)
  );

  // A pass caught for replay leaves an empty slot; its lookup has no effect.
  always_ff @(posedge t_clk) begin
    if (!rst_sync_n) begin
      cache_t_valid <= 1'b0;
      cache_t_miss  <= 1'b0;
    end else begin
      cache_t_valid <= lookup & ~t_catch;
      cache_t_miss  <= lookup & ~t_catch & any_miss;
    end
  end

  always_ff @(posedge t_clk) begin
    cache_t_lane_set   <= lane_set;
    cache_t_lane_tag   <= lane_tag;
    cache_t_lane_hit   <= lane_hit;
    cache_t_lane_pend  <= lane_pend;
    cache_t_lane_first <= lane_first;
    cache_t_half       <= bank_half;
    cache_t_cx0        <= cx[0];
    cache_t_cy0        <= cy[0];
    cache_t_ix         <= t_sx[16:5];
    cache_t_fx         <= t_sx[4:0];
    cache_t_fy         <= t_sy[4:0];
    cache_t_w          <= t_w;
    cache_t_kind       <= t_kind;
    cache_t_last       <= t_last;
    cache_t_first      <= t_first;
  end

  assign miss = cache_t_miss;

  // ---------------------------------------------------------------------------
  // D, crossbar and window registers
  // ---------------------------------------------------------------------------
  logic [3:0][29:0] bank_pixel;
  logic             keep;

  always_comb begin
    for (int b = 0; b < 4; b++)
      bank_pixel[b] = cache_t_half[b] ? bank_rdata[b][61:32] : bank_rdata[b][29:0];
  end

  assign keep = cache_t_valid & ~cache_t_miss;

  logic        d_clk;
  logic        cache_d_valid;
  logic [29:0] cache_d_p00;
  logic [29:0] cache_d_p10;
  logic [29:0] cache_d_p01;
  logic [29:0] cache_d_p11;
  logic [4:0]  cache_d_fx;
  logic [4:0]  cache_d_fy;
  logic [8:0]  cache_d_w;
  logic [1:0]  cache_d_kind;
  logic        cache_d_last;
  logic        cache_d_first;

  ouzel_clock_gate u_gate_d (
    .clk     (clk),
    .enable  (run[1] | ~rst_sync_n),
    .scan_en (scan_en),
    .gclk    (d_clk)
  );

  // Fields are zeroed without a pass so that the two caches merge by an OR.
  always_ff @(posedge d_clk) begin
    if (!rst_sync_n)
      cache_d_valid <= 1'b0;
    else
      cache_d_valid <= keep;
  end

  always_ff @(posedge d_clk) begin
    cache_d_p00   <= bank_pixel[{cache_t_cy0, cache_t_cx0}] & {30{keep}};
    cache_d_p10   <= bank_pixel[{cache_t_cy0, ~cache_t_cx0}] & {30{keep}};
    cache_d_p01   <= bank_pixel[{~cache_t_cy0, cache_t_cx0}] & {30{keep}};
    cache_d_p11   <= bank_pixel[{~cache_t_cy0, ~cache_t_cx0}] & {30{keep}};
    cache_d_fx    <= cache_t_fx & {5{keep}};
    cache_d_fy    <= cache_t_fy & {5{keep}};
    cache_d_w     <= cache_t_w & {9{keep}};
    cache_d_kind  <= cache_t_kind & {2{keep}};
    cache_d_last  <= cache_t_last & keep;
    cache_d_first <= cache_t_first & keep;
  end

  assign d_valid = cache_d_valid;
  assign d_p00   = cache_d_p00;
  assign d_p10   = cache_d_p10;
  assign d_p01   = cache_d_p01;
  assign d_p11   = cache_d_p11;
  assign d_fx    = cache_d_fx;
  assign d_fy    = cache_d_fy;
  assign d_w     = cache_d_w;
  assign d_kind  = cache_d_kind;
  assign d_last  = cache_d_last;
  assign d_first = cache_d_first;

  // ---------------------------------------------------------------------------
  // D, effects of a kept lookup
  // ---------------------------------------------------------------------------
  // The pass in D is there for exactly one cycle, so these fire once.
  logic [3:0] lane_alloc;
  logic [3:0] lane_promote;
  logic [3:0] lane_wait;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_alloc[l]   = cache_t_valid & ~cache_t_lane_hit[l] & ~cache_t_lane_pend[l];
      lane_promote[l] = cache_t_valid & ~cache_t_lane_hit[l] & cache_t_lane_pend[l];
      lane_wait[l]    = cache_t_valid & ~cache_t_lane_hit[l];
    end
  end

  // first read, lower lanes first
  logic       chosen;
  logic [1:0] chosen_lane;
  logic [8:0] chosen_tx;
  logic [8:0] chosen_ty;

  always_comb begin
    chosen      = cache_t_valid & |cache_t_lane_first;
    chosen_lane = 2'd1;
    if (cache_t_lane_first[0])
      chosen_lane = 2'd0;
    if (cache_t_lane_first[3])
      chosen_lane = 2'd3;
    if (cache_t_lane_first[2])
      chosen_lane = 2'd2;
    chosen_tx = {cache_t_lane_tag[chosen_lane][12:6], cache_t_lane_set[chosen_lane][1:0]};
    chosen_ty = {cache_t_lane_tag[chosen_lane][5:0], cache_t_lane_set[chosen_lane][4:2]};
  end

  // ---------------------------------------------------------------------------
  // Drift of the lens from one strip row to the next
  // ---------------------------------------------------------------------------
  logic        cache_drift_seen;
  logic        cache_drift_right;
  logic        cache_drift_left;
  logic [11:0] cache_drift_ix;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || frame_start) begin
      cache_drift_seen  <= 1'b0;
      cache_drift_right <= 1'b0;
      cache_drift_left  <= 1'b0;
    end else if (keep & cache_t_last) begin
      cache_drift_seen <= 1'b1;
      if (cache_drift_seen & (cache_t_ix != cache_drift_ix)) begin
        cache_drift_right <= cache_t_ix > cache_drift_ix;
        cache_drift_left  <= cache_t_ix < cache_drift_ix;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (keep & cache_t_last)
      cache_drift_ix <= cache_t_ix;
  end

  // ---------------------------------------------------------------------------
  // Prefetch candidates: below, and below on the drift side
  // ---------------------------------------------------------------------------
  logic [1:0]       cand_valid;
  logic [1:0][4:0]  cand_set;
  logic [1:0][12:0] cand_tag;

  always_comb begin
    logic [8:0] below_ty;
    logic [8:0] side_tx;
    logic       side_ok;
    below_ty = chosen_ty + 9'd1;
    side_tx  = cache_drift_right ? chosen_tx + 9'd1 : chosen_tx - 9'd1;
    side_ok  = (cache_drift_right & (chosen_tx != cache_cfg_x_last))
             | (cache_drift_left & (chosen_tx != 9'd0));
    cand_valid[0] = chosen & (chosen_ty != cache_cfg_y_last);
    cand_valid[1] = cand_valid[0] & side_ok;
    cand_set[0]   = {below_ty[2:0], chosen_tx[1:0]};
    cand_tag[0]   = {chosen_tx[8:2], below_ty[8:3]};
    cand_set[1]   = {below_ty[2:0], side_tx[1:0]};
    cand_tag[1]   = {side_tx[8:2], below_ty[8:3]};
  end

  logic [1:0]       cache_d_pf_valid;
  logic [1:0][4:0]  cache_d_pf_set;
  logic [1:0][12:0] cache_d_pf_tag;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || frame_start)
      cache_d_pf_valid <= 2'b00;
    else if (run[1])
      cache_d_pf_valid <= cand_valid;
  end

  always_ff @(posedge d_clk) begin
    cache_d_pf_set <= cand_set;
    cache_d_pf_tag <= cand_tag;
  end

  // The candidates are checked every cycle until replaced. A set that the
  // pass in T or D may still allocate is left alone, so that no set is
  // allocated twice.
  logic [1:0] pf_alloc;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [4:0] set;
      logic       present;
      logic       conflict;
      set      = cache_d_pf_set[c];
      present  = entry_pending[set] | (entry_valid[set] & (entry_tag[set] == cache_d_pf_tag[c]));
      conflict = 1'b0;
      for (int l = 0; l < 4; l++) begin
        conflict = conflict | (t_valid & (t_lens == LENS) & (lane_set[l] == set));
        conflict = conflict | (cache_t_valid & (cache_t_lane_set[l] == set));
      end
      pf_alloc[c] = cache_d_pf_valid[c] & ~present & ~conflict;
    end
  end

  // ---------------------------------------------------------------------------
  // Tag table update
  // ---------------------------------------------------------------------------
  // Bank writes come only in held cycles and lookup effects only after
  // cycles that are not held, so a completion never meets an allocation.
  // A wait bit set on the edge of its set's last write is dropped, because
  // the set is then valid.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 32; s++) begin
      logic        complete;
      logic        demand_alloc;
      logic        prefetch_alloc;
      logic        promote;
      logic        wait_set;
      logic        first_clear;
      logic        taken;
      logic [12:0] demand_tag;
      logic [12:0] prefetch_tag;

      complete       = fill_we & fill_last & (fill_addr[7:3] == 5'(s));
      demand_alloc   = 1'b0;
      promote        = 1'b0;
      wait_set       = 1'b0;
      demand_tag     = cache_t_lane_tag[0];
      for (int l = 3; l >= 0; l--) begin
        if (cache_t_lane_set[l] == 5'(s)) begin
          demand_alloc = demand_alloc | lane_alloc[l];
          promote      = promote | lane_promote[l];
          wait_set     = wait_set | lane_wait[l];
          if (lane_alloc[l])
            demand_tag = cache_t_lane_tag[l];
        end
      end
      prefetch_alloc = 1'b0;
      prefetch_tag   = cache_d_pf_tag[0];
      for (int c = 1; c >= 0; c--) begin
        if (pf_alloc[c] & (cache_d_pf_set[c] == 5'(s))) begin
          prefetch_alloc = 1'b1;
          prefetch_tag   = cache_d_pf_tag[c];
        end
      end
      first_clear = chosen & (cache_t_lane_set[chosen_lane] == 5'(s));
      taken       = take & (take_set == 5'(s));

      if (!rst_sync_n || frame_start) begin
        entry_valid[s]   <= 1'b0;
        entry_pending[s] <= 1'b0;
        entry_first[s]   <= 1'b0;
        entry_req[s]     <= 1'b0;
        entry_demand[s]  <= 1'b0;
        entry_wait[s]    <= 1'b0;
      end else if (complete) begin
        entry_valid[s]   <= 1'b1;
        entry_pending[s] <= 1'b0;
        entry_first[s]   <= 1'b1;
        entry_demand[s]  <= 1'b0;
        entry_wait[s]    <= 1'b0;
      end else if (demand_alloc | prefetch_alloc) begin
        entry_valid[s]   <= 1'b0;
        entry_pending[s] <= 1'b1;
        entry_first[s]   <= 1'b0;
        entry_req[s]     <= 1'b1;
        entry_demand[s]  <= demand_alloc;
        entry_wait[s]    <= entry_wait[s] | wait_set;
      end else begin
        if (promote)
          entry_demand[s] <= 1'b1;
        if (wait_set)
          entry_wait[s] <= 1'b1;
        if (first_clear)
          entry_first[s] <= 1'b0;
        if (taken)
          entry_req[s] <= 1'b0;
      end

      if (demand_alloc)
        entry_tag[s] <= demand_tag;
      else if (prefetch_alloc)
        entry_tag[s] <= prefetch_tag;
    end
  end

endmodule
