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
  input  logic [4:0]   t_index,

  // hold causes
  output logic         miss,
  output logic         waiting,

  // request queue
  output logic [31:0]  req,
  output logic [31:0]  req_demand,
  input  logic         take,
  input  logic [4:0]   take_set,
  input  logic [31:0]  take_hot,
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
  logic [12:0]       entry_tag [32];
  logic [31:0]       entry_valid;
  logic [31:0]       entry_pending;
  logic [31:0]       entry_first;
  logic [31:0]       entry_req;
  logic [31:0]       entry_demand;
  logic [31:0]       entry_wait;

  assign req        = entry_req;
  assign req_demand = entry_req & entry_demand;
  assign waiting    = |entry_wait;

  // Tile of a pending set for the fill's address, picked by the one-hot
  // copy of the set so that no set bit steers the whole table.
  logic [12:0] take_tag;

  always_comb begin
    take_tag = '0;
    for (int s = 0; s < 32; s++)
      take_tag = take_tag | (entry_tag[s] & {13{take_hot[s]}});
  end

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
  // A set is {ty[2:0], tx[1:0]}, so the table is read one row per tile row
  // and then one column per lane. It is read at the first tile and at the
  // tile one column and one row further on, and the edge clamp only picks
  // among them at the end, so that its compare stays off the read. The
  // read is steered by t_index, this cache's own copy of {ty0[2:0], tx0[1:0]}.
  logic [8:0]            tx0;
  logic [8:0]            ty0;
  logic [2:0]            cx;
  logic [2:0]            cy;
  logic                  step_x;
  logic                  step_y;
  logic [8:0]            tx1;
  logic [8:0]            ty1;
  logic [8:0]            tx_next;
  logic [8:0]            ty_next;
  logic [1:0][2:0]       lane_row;
  logic [1:0][1:0]       lane_col;
  logic [3:0][4:0]       lane_set;
  logic [3:0]            raw_hit;
  logic [3:0]            raw_pend;
  logic [3:0]            raw_first;
  logic                  lookup;
  logic                  any_miss;

  assign tx0     = t_sx[16:8];
  assign ty0     = t_sy[16:8];
  assign cx      = t_sx[7:5];
  assign cy      = t_sy[7:5];
  assign step_x  = (cx == 3'd7) & (tx0 != cache_cfg_x_last);
  assign step_y  = (cy == 3'd7) & (ty0 != cache_cfg_y_last);
  assign tx_next = tx0 + 9'd1;
  assign ty_next = ty0 + 9'd1;
  assign tx1     = step_x ? tx_next : tx0;
  assign ty1     = step_y ? ty_next : ty0;

  assign lane_row[0] = ty0[2:0];
  assign lane_row[1] = ty1[2:0];
  assign lane_col[0] = tx0[1:0];
  assign lane_col[1] = tx1[1:0];

  // table word {valid, pending, first, tag} by row and column
  logic [7:0][3:0][15:0] entry_word;
  logic [31:0][15:0]     entry_flat;
  logic [1:0][3:0][15:0] raw_row_word;

  always_comb begin
    for (int s = 0; s < 32; s++)
      entry_flat[s] = {entry_valid[s], entry_pending[s], entry_first[s], entry_tag[s]};
    entry_word = entry_flat;
    raw_row_word[0] = entry_word[t_index[4:2]];
    raw_row_word[1] = entry_word[t_index[4:2] + 3'd1];
  end

  // raw lane {next row, next column}
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [15:0] word;
      logic [12:0] tag;
      logic [3:0][15:0] row_words;
      row_words = raw_row_word[r / 2];
      word = row_words[(r % 2 == 1) ? t_index[1:0] + 2'd1 : t_index[1:0]];
      tag  = {(r % 2 == 1) ? tx_next[8:2] : tx0[8:2], (r / 2 == 1) ? ty_next[8:3] : ty0[8:3]};
      raw_hit[r]   = word[15] & (word[12:0] == tag);
      raw_pend[r]  = word[14];
      raw_first[r] = raw_hit[r] & word[13];
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++)
      lane_set[l] = {lane_row[l / 2], lane_col[l % 2]};
  end

  assign lookup   = t_valid & t_run & (t_lens == LENS);
  assign any_miss = ~raw_hit[0] | (step_x & ~raw_hit[1]) | (step_y & ~raw_hit[2])
                  | (step_x & step_y & ~raw_hit[3]);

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
  logic [8:0]       cache_t_tx0;
  logic [8:0]       cache_t_tx1;
  logic [8:0]       cache_t_ty0;
  logic [8:0]       cache_t_ty1;
  logic [3:0]       cache_t_raw_hit;
  logic [3:0]       cache_t_raw_pend;
  logic [3:0]       cache_t_raw_first;
  logic             cache_t_step_x;
  logic             cache_t_step_y;
  logic [3:0][1:0]  cache_t_half;
  logic [3:0][3:0]  cache_t_window;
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
    cache_t_tx0        <= tx0;
    cache_t_tx1        <= tx1;
    cache_t_ty0        <= ty0;
    cache_t_ty1        <= ty1;
    cache_t_raw_hit    <= raw_hit;
    cache_t_raw_pend   <= raw_pend;
    cache_t_raw_first  <= raw_first;
    cache_t_step_x     <= step_x;
    cache_t_step_y     <= step_y;
    cache_t_ix         <= t_sx[16:5];
    cache_t_fx         <= t_sx[4:0];
    cache_t_fy         <= t_sy[4:0];
    cache_t_w          <= t_w;
    cache_t_kind       <= t_kind;
    cache_t_last       <= t_last;
    cache_t_first      <= t_first;
  end

  assign miss = cache_t_miss;

  // The half of each bank word is selected through two copies, one for each
  // 15-bit half of the pixel, and the crossbar through a one-hot bank for
  // each window pixel (p00, p10, p01, p11), so that no register steers more
  // than 30 selects.
  (* keep *)
  always_ff @(posedge t_clk) begin
    for (int b = 0; b < 4; b++)
      cache_t_half[b] <= {2{bank_half[b]}};
  end

  (* keep *)
  always_ff @(posedge t_clk) begin
    for (int p = 0; p < 4; p++)
      cache_t_window[p] <= 4'b0001 << {cy[0] ^ p[1], cx[0] ^ p[0]};
  end

  // ---------------------------------------------------------------------------
  // D, crossbar and window registers
  // ---------------------------------------------------------------------------
  logic [3:0][29:0] bank_pixel;
  logic [3:0][29:0] window_pixel;
  logic             keep;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [63:0] bank_word;
      logic [1:0]  half;
      bank_word     = bank_rdata[b];
      half          = cache_t_half[b];
      bank_pixel[b] = {half[1] ? bank_word[61:47] : bank_word[29:15],
                       half[0] ? bank_word[46:32] : bank_word[14:0]};
    end
    for (int p = 0; p < 4; p++) begin
      logic [3:0] window;
      window          = cache_t_window[p];
      window_pixel[p] = '0;
      for (int b = 0; b < 4; b++)
        window_pixel[p] = window_pixel[p] | (bank_pixel[b] & {30{window[b]}});
    end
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
    cache_d_p00   <= window_pixel[0] & {30{keep}};
    cache_d_p10   <= window_pixel[1] & {30{keep}};
    cache_d_p01   <= window_pixel[2] & {30{keep}};
    cache_d_p11   <= window_pixel[3] & {30{keep}};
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
  // Lane flags are picked here from the raw reads of T.
  logic [3:0] d_lane_hit;
  logic [3:0] d_lane_pend;
  logic [3:0] d_lane_first;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [1:0] r;
      r = {l[1] & cache_t_step_y, l[0] & cache_t_step_x};
      d_lane_hit[l]   = cache_t_raw_hit[r];
      d_lane_pend[l]  = cache_t_raw_pend[r];
      d_lane_first[l] = cache_t_raw_first[r];
    end
  end

  logic [3:0] lane_alloc;
  logic [3:0] lane_promote;
  logic [3:0] lane_wait;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_alloc[l]   = cache_t_valid & ~d_lane_hit[l] & ~d_lane_pend[l];
      lane_promote[l] = cache_t_valid & ~d_lane_hit[l] & d_lane_pend[l];
      lane_wait[l]    = cache_t_valid & ~d_lane_hit[l];
    end
  end

  // rows and columns of the pass in D, one-hot
  logic [1:0][7:0]  d_row_hot;
  logic [1:0][3:0]  d_col_hot;
  logic [3:0][6:0]  demand_tx_part;
  logic [7:0][5:0]  demand_ty_part;
  logic [3:0][4:0]  d_lane_set;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      d_row_hot[0][r]   = cache_t_ty0[2:0] == 3'(r);
      d_row_hot[1][r]   = cache_t_ty1[2:0] == 3'(r);
      demand_ty_part[r] = d_row_hot[0][r] ? cache_t_ty0[8:3] : cache_t_ty1[8:3];
    end
    for (int c = 0; c < 4; c++) begin
      d_col_hot[0][c]   = cache_t_tx0[1:0] == 2'(c);
      d_col_hot[1][c]   = cache_t_tx1[1:0] == 2'(c);
      demand_tx_part[c] = d_col_hot[0][c] ? cache_t_tx0[8:2] : cache_t_tx1[8:2];
    end
    for (int l = 0; l < 4; l++)
      d_lane_set[l] = {l[1] ? cache_t_ty1[2:0] : cache_t_ty0[2:0],
                       l[0] ? cache_t_tx1[1:0] : cache_t_tx0[1:0]};
  end

  // first read, lower lanes first
  logic       chosen;
  logic [1:0] chosen_lane;
  logic [8:0] chosen_tx;
  logic [8:0] chosen_ty;

  always_comb begin
    chosen      = cache_t_valid & |d_lane_first;
    chosen_lane = 2'd1;
    if (d_lane_first[0])
      chosen_lane = 2'd0;
    if (d_lane_first[3])
      chosen_lane = 2'd3;
    if (d_lane_first[2])
      chosen_lane = 2'd2;
    chosen_tx = chosen_lane[0] ? cache_t_tx1 : cache_t_tx0;
    chosen_ty = chosen_lane[1] ? cache_t_ty1 : cache_t_ty0;
  end

  // ---------------------------------------------------------------------------
  // Drift of the lens from one strip row to the next
  // ---------------------------------------------------------------------------
  // The new column is registered first and compared in the next cycle.
  logic        cache_drift_seen;
  logic        cache_drift_right;
  logic        cache_drift_left;
  logic        cache_drift_new;
  logic [11:0] cache_drift_new_ix;
  logic [11:0] cache_drift_ix;

  always_ff @(posedge clk) begin
    if (!rst_sync_n || frame_start) begin
      cache_drift_new   <= 1'b0;
      cache_drift_seen  <= 1'b0;
      cache_drift_right <= 1'b0;
      cache_drift_left  <= 1'b0;
    end else begin
      cache_drift_new <= keep & cache_t_last;
      if (cache_drift_new) begin
        cache_drift_seen <= 1'b1;
        if (cache_drift_seen & (cache_drift_new_ix != cache_drift_ix)) begin
          cache_drift_right <= cache_drift_new_ix > cache_drift_ix;
          cache_drift_left  <= cache_drift_new_ix < cache_drift_ix;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (keep & cache_t_last)
      cache_drift_new_ix <= cache_t_ix;
    if (cache_drift_new)
      cache_drift_ix <= cache_drift_new_ix;
  end

  // ---------------------------------------------------------------------------
  // Prefetch candidates: below, and below on the drift side
  // ---------------------------------------------------------------------------
  logic [1:0]       cand_valid;
  logic [8:0]       cand_ty;
  logic [1:0][8:0]  cand_tx;

  always_comb begin
    logic side_ok;
    side_ok = (cache_drift_right & (chosen_tx != cache_cfg_x_last))
            | (cache_drift_left & (chosen_tx != 9'd0));
    cand_valid[0] = chosen & (chosen_ty != cache_cfg_y_last);
    cand_valid[1] = cand_valid[0] & side_ok;
    cand_ty       = chosen_ty + 9'd1;
    cand_tx[0]    = chosen_tx;
    cand_tx[1]    = cache_drift_right ? chosen_tx + 9'd1 : chosen_tx - 9'd1;
  end

  logic [1:0]           cache_d_pf_valid;
  logic [8:0]           cache_d_pf_ty;
  logic [1:0][8:0]      cache_d_pf_tx;
  logic [1:0][1:0]      cache_d_pf_col;
  logic [1:0]           cache_d_pf_tag_col;
  logic [3:0][4:0][2:0] cache_d_pf_row_a;
  logic [2:0]           cache_d_pf_row_b;
  logic [1:0][1:0][1:0] cache_d_pf_word_col;

  // A pass that misses in D and brings no candidates leaves the register as
  // it is, so a candidate skipped for that miss is checked again.
  logic pf_load;

  assign pf_load = |cand_valid | ~(cache_t_valid & cache_t_miss);

  always_ff @(posedge clk) begin
    if (!rst_sync_n || frame_start)
      cache_d_pf_valid <= 2'b00;
    else if (run[1] & pf_load)
      cache_d_pf_valid <= cand_valid;
  end

  always_ff @(posedge d_clk) begin
    if (pf_load) begin
      cache_d_pf_ty <= cand_ty;
      cache_d_pf_tx <= cand_tx;
    end
  end

  // Kept copies of the row, five per column for the table read (flags and
  // four parts of the tag) and one for the allocation, and of the candidate
  // columns, two per candidate for the word read and one for the allocation
  // and its tag. Each copy then drives fewer than 48 sinks.
  for (genvar c = 0; c < 4; c++) begin : g_pf_row
    (* keep *)
    always_ff @(posedge d_clk) begin
      if (pf_load)
        cache_d_pf_row_a[c] <= {5{cand_ty[2:0]}};
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_pf_word_col
    (* keep *)
    always_ff @(posedge d_clk) begin
      if (pf_load)
        cache_d_pf_word_col[c] <= {2{cand_tx[c][1:0]}};
    end
  end

  (* keep *)
  always_ff @(posedge d_clk) begin
    if (pf_load) begin
      cache_d_pf_row_b   <= cand_ty[2:0];
      cache_d_pf_col     <= {cand_tx[1][1:0], cand_tx[0][1:0]};
      cache_d_pf_tag_col <= cand_tx[1][1:0];
    end
  end

  // The register is checked every cycle. A candidate in a lane set of the
  // pass in T waits, and none is allocated while the pass of this lens in D
  // misses, so no set is allocated twice in a cycle. A candidate is present
  // when its set is Pending, or Valid with the candidate's whole tag.
  logic [2:0]       pf_row;
  logic [3:0][14:0] pf_row_word;
  logic [1:0]      pf_alloc;
  logic            demand_cycle;

  assign pf_row       = cache_d_pf_ty[2:0];
  assign demand_cycle = cache_t_valid & cache_t_miss;

  // the row is read through its own copies of the row register
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [4:0][2:0] row;
      logic [4:0]      flag_set;
      logic [12:0]     tag;
      row      = cache_d_pf_row_a[c];
      flag_set = {row[0], 2'(c)};
      tag      = {entry_tag[{row[1], 2'(c)}][12:10], entry_tag[{row[2], 2'(c)}][9:7],
                  entry_tag[{row[3], 2'(c)}][6:4],   entry_tag[{row[4], 2'(c)}][3:0]};
      pf_row_word[c] = {entry_valid[flag_set], entry_pending[flag_set], tag};
    end
  end

  always_comb begin
    logic t_here;
    t_here = t_valid & (t_lens == LENS);
    for (int c = 0; c < 2; c++) begin
      logic [8:0] pf_tx;
      logic [1:0] col;
      logic [14:0] word;
      logic       present;
      logic       conflict;
      pf_tx    = cache_d_pf_tx[c];
      col      = pf_tx[1:0];
      word     = {pf_row_word[cache_d_pf_word_col[c][0]][14:7],
                  pf_row_word[cache_d_pf_word_col[c][1]][6:0]};
      present  = word[13] | (word[14] & (word[12:0] == {pf_tx[8:2], cache_d_pf_ty[8:3]}));
      conflict = t_here & ((pf_row == lane_row[0]) | (pf_row == lane_row[1]))
                        & ((col == lane_col[0]) | (col == lane_col[1]));
      pf_alloc[c] = cache_d_pf_valid[c] & ~present & ~conflict & ~demand_cycle;
    end
  end

  // Tag of an allocation by column and row of its set. Demand and prefetch
  // allocations never share a cycle.
  logic [3:0][6:0] alloc_tx_part;
  logic [7:0][5:0] alloc_ty_part;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (demand_cycle)
        alloc_tx_part[c] = demand_tx_part[c];
      else if (cache_d_pf_tag_col == 2'(c))
        alloc_tx_part[c] = cache_d_pf_tx[1][8:2];
      else
        alloc_tx_part[c] = cache_d_pf_tx[0][8:2];
    end
    for (int r = 0; r < 8; r++)
      alloc_ty_part[r] = demand_cycle ? demand_ty_part[r] : cache_d_pf_ty[8:3];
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
      logic complete;
      logic demand_alloc;
      logic prefetch_alloc;
      logic promote;
      logic wait_set;
      logic first_clear;
      logic taken;
      logic [7:0] row_hot;
      logic [3:0] col_hot;

      complete       = fill_we & fill_last & (fill_addr[7:3] == 5'(s));
      demand_alloc   = 1'b0;
      promote        = 1'b0;
      wait_set       = 1'b0;
      for (int l = 0; l < 4; l++) begin
        row_hot = d_row_hot[l / 2];
        col_hot = d_col_hot[l % 2];
        if (row_hot[s / 4] & col_hot[s % 4]) begin
          demand_alloc = demand_alloc | lane_alloc[l];
          promote      = promote | lane_promote[l];
          wait_set     = wait_set | lane_wait[l];
        end
      end
      prefetch_alloc = 1'b0;
      for (int c = 0; c < 2; c++) begin
        if (pf_alloc[c] & (cache_d_pf_row_b == 3'(s / 4)) & (cache_d_pf_col[c] == 2'(s % 4)))
          prefetch_alloc = 1'b1;
      end
      first_clear = chosen & (d_lane_set[chosen_lane] == 5'(s));
      taken       = take & take_hot[s];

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

    end
  end

  // Tags are written only on allocation, through one clock gate per set.
  for (genvar s = 0; s < 32; s++) begin : g_tag
    logic demand_hit;
    logic prefetch_hit;
    logic tag_clk;

    always_comb begin
      logic [7:0] row_word;
      logic [3:0] col_word;
      demand_hit = 1'b0;
      for (int l = 0; l < 4; l++) begin
        row_word   = d_row_hot[l / 2];
        col_word   = d_col_hot[l % 2];
        demand_hit = demand_hit | (lane_alloc[l] & row_word[s / 4] & col_word[s % 4]);
      end
      prefetch_hit = 1'b0;
      for (int c = 0; c < 2; c++)
        prefetch_hit = prefetch_hit | (pf_alloc[c] & (cache_d_pf_row_b == 3'(s / 4))
                                                   & (cache_d_pf_col[c] == 2'(s % 4)));
    end

    ouzel_clock_gate u_gate_tag (
      .clk     (clk),
      .enable  (demand_hit | prefetch_hit),
      .scan_en (scan_en),
      .gclk    (tag_clk)
    );

    logic [12:0] entry_stored_tag;

    always_ff @(posedge tag_clk) begin
      entry_stored_tag <= {alloc_tx_part[s % 4], alloc_ty_part[s / 4]};
    end

    assign entry_tag[s] = entry_stored_tag;
  end

endmodule
