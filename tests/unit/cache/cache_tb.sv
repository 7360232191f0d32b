// ============================================================================
// cache_tb.sv   Unit bench of the caches, fill and hold
// ============================================================================

module cache_tb;

  // ---------------------------------------------------------------------------
  // Clock, reset and configuration
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_sync_n = 1'b0;
  logic frame_start = 1'b0;
  int   errors = 0;

  always #1 clk = ~clk;

  logic [8:0]       cfg_tiles_x;
  logic [8:0]       cfg_tiles_y;
  logic [1:0][39:8] cfg_lens_base;
  int               cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Inputs of the units, computed at the rising edge and handed over at the
  // falling edge, so that no gated clock sees them change early
  // ---------------------------------------------------------------------------
  logic             drive_rst = 1'b0;
  logic             drive_frame_start = 1'b0;
  logic [8:0]       drive_tiles_x = 9'd8;
  logic [8:0]       drive_tiles_y = 9'd8;
  logic [1:0][39:8] drive_lens_base = '0;
  logic             drive_x2_valid = 1'b0;
  logic [47:0]      drive_x2_pass = '0;
  logic             drive_out_high = 1'b0;
  logic             drive_arready = 1'b0;
  logic             drive_rvalid = 1'b0;
  logic [127:0]     drive_rdata = '0;
  logic [1:0]       drive_rresp = 2'b00;
  logic             drive_rlast = 1'b0;


  // ---------------------------------------------------------------------------
  // Units under test
  // ---------------------------------------------------------------------------
  logic        x2_valid;
  logic        x2_lens;
  logic [16:0] x2_sx;
  logic [16:0] x2_sy;
  logic [8:0]  x2_w;
  logic [1:0]  x2_kind;
  logic        x2_last;
  logic        x2_first;

  logic        t_valid;
  logic        t_lens;
  logic [16:0] t_sx;
  logic [16:0] t_sy;
  logic [8:0]  t_w;
  logic [1:0]  t_kind;
  logic        t_last;
  logic        t_first;
  logic        t_catch;
  logic [1:0]  t_run;
  logic [1:0][4:0] t_index;
  logic [15:0] front_run;
  logic [15:0] back_run;
  logic        hold_active;
  logic        ev_demand_miss;
  logic        out_high;

  logic [1:0]       cache_miss;
  logic [1:0]       cache_waiting;
  logic [1:0][31:0] req;
  logic [1:0][31:0] req_demand;
  logic [1:0]       take;
  logic [4:0]       take_set;
  logic [31:0]      take_hot;
  logic [1:0][8:0]  take_tx;
  logic [1:0][8:0]  take_ty;
  logic [1:0]       fill_we;
  logic [7:0]       fill_addr;
  logic [255:0]     fill_wdata;
  logic             fill_last;
  logic             fill_write_next;
  logic             fill_idle;
  logic             ev_prefetch;
  logic             ev_tile_read;
  logic             ev_axi_error;

  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;

  logic [1:0]       c_valid;
  logic [1:0][29:0] c_p00;
  logic [1:0][29:0] c_p10;
  logic [1:0][29:0] c_p01;
  logic [1:0][29:0] c_p11;
  logic [1:0][4:0]  c_fx;
  logic [1:0][4:0]  c_fy;
  logic [1:0][8:0]  c_w;
  logic [1:0][1:0]  c_kind;
  logic [1:0]       c_last;
  logic [1:0]       c_first;

  logic        d_valid;
  logic [29:0] d_p00;
  logic [29:0] d_p10;
  logic [29:0] d_p01;
  logic [29:0] d_p11;
  logic [4:0]  d_fx;
  logic [4:0]  d_fy;
  logic [8:0]  d_w;
  logic [1:0]  d_kind;
  logic        d_last;
  logic        d_first;

  always @(negedge clk) begin
    rst_sync_n    <= drive_rst;
    frame_start   <= drive_frame_start;
    cfg_tiles_x   <= drive_tiles_x;
    cfg_tiles_y   <= drive_tiles_y;
    cfg_lens_base <= drive_lens_base;
    x2_valid      <= drive_x2_valid;
    {x2_lens, x2_sx, x2_sy, x2_w, x2_kind, x2_last, x2_first} <= drive_x2_pass;
    out_high      <= drive_out_high;
    m_axi_arready <= drive_arready;
    m_axi_rvalid  <= drive_rvalid;
    m_axi_rdata   <= drive_rdata;
    m_axi_rresp   <= drive_rresp;
    m_axi_rlast   <= drive_rlast;
  end

  ouzel_hold u_hold (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .frame_start     (frame_start),
    .x2_valid        (x2_valid),
    .x2_lens         (x2_lens),
    .x2_sx           (x2_sx),
    .x2_sy           (x2_sy),
    .x2_w            (x2_w),
    .x2_kind         (x2_kind),
    .x2_last         (x2_last),
    .x2_first        (x2_first),
    .cache_miss      (cache_miss),
    .cache_waiting   (cache_waiting),
    .fill_write_next (fill_write_next),
    .out_high        (out_high),
    .t_valid         (t_valid),
    .t_lens          (t_lens),
    .t_sx            (t_sx),
    .t_sy            (t_sy),
    .t_w             (t_w),
    .t_kind          (t_kind),
    .t_last          (t_last),
    .t_first         (t_first),
    .t_catch         (t_catch),
    .t_run           (t_run),
    .t_index         (t_index),
    .front_run       (front_run),
    .back_run        (back_run),
    .hold_active     (hold_active),
    .ev_demand_miss  (ev_demand_miss)
  );

  for (genvar l = 0; l < 2; l++) begin : g_lens
    ouzel_cache #(.LENS(1'(l))) u_cache (
      .clk         (clk),
      .rst_sync_n  (rst_sync_n),
      .scan_en     (1'b0),
      .run         (back_run[2*l+1:2*l]),
      .t_run       (t_run[l]),
      .frame_start (frame_start),
      .cfg_tiles_x (cfg_tiles_x),
      .cfg_tiles_y (cfg_tiles_y),
      .t_valid     (t_valid),
      .t_lens      (t_lens),
      .t_sx        (t_sx),
      .t_sy        (t_sy),
      .t_w         (t_w),
      .t_kind      (t_kind),
      .t_last      (t_last),
      .t_first     (t_first),
      .t_catch     (t_catch),
      .t_index     (t_index[l]),
      .miss        (cache_miss[l]),
      .waiting     (cache_waiting[l]),
      .req         (req[l]),
      .req_demand  (req_demand[l]),
      .take        (take[l]),
      .take_set    (take_set),
      .take_hot    (take_hot),
      .take_tx     (take_tx[l]),
      .take_ty     (take_ty[l]),
      .fill_we     (fill_we[l]),
      .fill_addr   (fill_addr),
      .fill_wdata  (fill_wdata),
      .fill_last   (fill_last),
      .d_valid     (c_valid[l]),
      .d_p00       (c_p00[l]),
      .d_p10       (c_p10[l]),
      .d_p01       (c_p01[l]),
      .d_p11       (c_p11[l]),
      .d_fx        (c_fx[l]),
      .d_fy        (c_fy[l]),
      .d_w         (c_w[l]),
      .d_kind      (c_kind[l]),
      .d_last      (c_last[l]),
      .d_first     (c_first[l])
    );
  end

  ouzel_cache_merge u_merge (
    .c_valid (c_valid),
    .c_p00   (c_p00),
    .c_p10   (c_p10),
    .c_p01   (c_p01),
    .c_p11   (c_p11),
    .c_fx    (c_fx),
    .c_fy    (c_fy),
    .c_w     (c_w),
    .c_kind  (c_kind),
    .c_last  (c_last),
    .c_first (c_first),
    .d_valid (d_valid),
    .d_p00   (d_p00),
    .d_p10   (d_p10),
    .d_p01   (d_p01),
    .d_p11   (d_p11),
    .d_fx    (d_fx),
    .d_fy    (d_fy),
    .d_w     (d_w),
    .d_kind  (d_kind),
    .d_last  (d_last),
    .d_first (d_first)
  );

  ouzel_fill u_fill (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (1'b0),
    .cfg_tiles_x     (cfg_tiles_x),
    .cfg_lens_base   (cfg_lens_base),
    .req             (req),
    .req_demand      (req_demand),
    .take            (take),
    .take_set        (take_set),
    .take_hot        (take_hot),
    .take_tx         (take_tx),
    .take_ty         (take_ty),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arcache   (m_axi_arcache),
    .m_axi_arprot    (m_axi_arprot),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .fill_we         (fill_we),
    .fill_addr       (fill_addr),
    .fill_wdata      (fill_wdata),
    .fill_last       (fill_last),
    .fill_write_next (fill_write_next),
    .fill_idle       (fill_idle),
    .ev_prefetch     (ev_prefetch),
    .ev_tile_read    (ev_tile_read),
    .ev_axi_error    (ev_axi_error)
  );

  // ---------------------------------------------------------------------------
  // Test image
  // ---------------------------------------------------------------------------
  function automatic logic [29:0] img(int lens, int x, int y);
    int luma;
    int cb;
    int cr;
    luma = (3 * x + 5 * y + 301 * lens) % 1024;
    cb   = (x * y + 17 * lens) % 1024;
    cr   = ((x >> 1) ^ (3 * y) ^ (341 * lens)) % 1024;
    return {cr[9:0], cb[9:0], luma[9:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Errors and counters
  // ---------------------------------------------------------------------------
  int checked = 0;
  int n_miss = 0;
  int n_reads = 0;
  int n_prefetch = 0;
  int n_axi_error = 0;
  int n_error_beats = 0;
  int n_hold = 0;

  // rare meetings that the models found
  int n_wait_on_write = 0;
  int n_pf_excluded = 0;
  int n_promote = 0;
  int n_catch_replayed = 0;
  int n_write_first_held = 0;
  int n_onset_with_pass = 0;

  for (genvar l = 0; l < 2; l++) begin : g_probe
    always @(posedge clk) begin
      if (rst_sync_n) begin
        for (int k = 0; k < 4; k++) begin
          if (g_lens[l].u_cache.lane_wait[k] && fill_we[l] && fill_last
              && fill_addr[7:3] == g_lens[l].u_cache.d_lane_set[k])
            n_wait_on_write++;
          if (g_lens[l].u_cache.lane_promote[k]
              && g_lens[l].u_cache.entry_req[g_lens[l].u_cache.d_lane_set[k]]
              && !g_lens[l].u_cache.entry_demand[g_lens[l].u_cache.d_lane_set[k]])
            n_promote++;
        end
        for (int c = 0; c < 2; c++) begin
          if (g_lens[l].u_cache.cache_d_pf_valid[c] && !g_lens[l].u_cache.pf_alloc[c]
              && !g_lens[l].u_cache.pf_row_word[g_lens[l].u_cache.cache_d_pf_tx[c][1:0]][5:4])
            n_pf_excluded++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_sync_n) begin
      n_catch_replayed   += int'(t_catch && u_hold.hold_replay_count == 2'd1);
      n_write_first_held += int'((|fill_we) && back_run[0]);
      n_onset_with_pass  += int'(u_hold.hold_h && back_run[0] && u_hold.hold_copy[47] == 1'b0
                                 && (g_lens[0].u_cache.cache_t_valid || g_lens[1].u_cache.cache_t_valid));
    end
  end

  task automatic fail(string what);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  always @(posedge clk) begin
    if (rst_sync_n) begin
      n_miss        += int'(ev_demand_miss);
      n_reads       += int'(ev_tile_read);
      n_prefetch    += int'(ev_prefetch);
      n_axi_error   += int'(ev_axi_error);
      n_hold        += int'(hold_active);
      if (|fill_we & ~u_hold.hold_h)
        fail("bank write in a cycle that is not held");
      if ((|fill_we) & t_run[0])
        fail("bank write while T reads");
    end
  end

  // ---------------------------------------------------------------------------
  // Front end: X2 register, advanced by front_run
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        lens;
    logic [16:0] sx;
    logic [16:0] sy;
    logic [8:0]  w;
    logic [1:0]  kind;
    logic        last;
    logic        first;
  } pass_t;

  pass_t issue_q[$];
  pass_t expect_q[$];
  int    bubble_pct = 0;
  int    last_issue = 0;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      drive_x2_valid <= 1'b0;
    end else if (front_run[0]) begin
      if (issue_q.size() != 0 && $urandom_range(99) >= 32'(bubble_pct)) begin
        pass_t p;
        p = issue_q.pop_front();
        expect_q.push_back(p);
        drive_x2_valid   <= 1'b1;
        drive_x2_pass <= p;
        last_issue <= cycle;
      end else begin
        drive_x2_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Memory: AR accepted at random, beats after a random latency
  // ---------------------------------------------------------------------------
  typedef struct {
    int lens;
    int tx;
    int ty;
    int due;
  } read_t;

  read_t read_q[$];
  int    lat_min = 20;
  int    lat_max = 100;
  int    ar_ready_pct = 70;
  int    r_gap_pct = 10;
  int    error_pct = 0;
  int    beat_k = 0;
  int    stall_left = 0;
  bit    frame_read[2][64][64];

  function automatic bit find_tile(logic [39:0] addr, output int lens, output int tx, output int ty);
    for (int l = 0; l < 2; l++) begin
      longint base;
      longint offset;
      base   = longint'({cfg_lens_base[l], 8'h00});
      offset = longint'(addr) - base;
      if (offset >= 0 && offset < longint'(cfg_tiles_x) * longint'(cfg_tiles_y) * 256) begin
        lens = l;
        tx   = int'((offset >> 8) % longint'(cfg_tiles_x));
        ty   = int'((offset >> 8) / longint'(cfg_tiles_x));
        return addr[7:0] == 8'h00;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      drive_arready <= 1'b0;
      drive_rvalid  <= 1'b0;
      read_q.delete();
      beat_k = 0;
    end else begin
      if (m_axi_arvalid & m_axi_arready) begin
        read_t r;
        if (m_axi_arlen != 8'd15 || m_axi_arsize != 3'd4 || m_axi_arburst != 2'd1
            || m_axi_arcache != 4'b0010 || m_axi_arprot != 3'b000)
          fail("AR constants");
        if (!find_tile(m_axi_araddr, r.lens, r.tx, r.ty))
          fail($sformatf("read outside both images at %h", m_axi_araddr));
        r.due = cycle + $urandom_range(lat_max, lat_min);
        read_q.push_back(r);
        if (read_q.size() > 8)
          fail("more than eight reads outstanding");
      end
      drive_arready <= $urandom_range(99) < 32'(ar_ready_pct);

      if (m_axi_rvalid & m_axi_rready) begin
        if (beat_k == 15) begin
          frame_read[read_q[0].lens][read_q[0].tx][read_q[0].ty] = 1'b1;
          void'(read_q.pop_front());
          beat_k = 0;
        end else begin
          beat_k++;
        end
      end
      // A negative gap setting sends beats back to back with a pause of two
      // cycles before beat 15, so the last write can be placed exactly.
      if (stall_left != 0)
        stall_left--;
      if (read_q.size() != 0 && read_q[0].due <= cycle && stall_left == 0
          && (r_gap_pct < 0 || $urandom_range(99) >= 32'(r_gap_pct))) begin
        int row;
        if (r_gap_pct < 0 && beat_k == 14)
          stall_left = 3;
        drive_rvalid <= 1'b1;
        row = 8 * read_q[0].ty + (beat_k >> 1);
        for (int j = 0; j < 4; j++)
          drive_rdata[32*j +: 32] <= {2'b00, img(read_q[0].lens, 8 * read_q[0].tx + 4 * (beat_k & 1) + j, row)};
        if ($urandom_range(99) < 32'(error_pct)) begin
          drive_rresp <= 2'b10;
          n_error_beats++;
        end else begin
          drive_rresp <= 2'b00;
        end
        drive_rlast <= beat_k == 15;
      end else begin
        drive_rvalid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window check, each window taken once when the back stages advance
  // ---------------------------------------------------------------------------
  int last_output = 0;

  always @(posedge clk) begin
    if (rst_sync_n && back_run[0] && d_valid) begin
      pass_t p;
      int ix;
      int iy;
      int x1;
      int y1;
      int lens;
      last_output <= cycle;
      checked++;
      if (expect_q.size() == 0) begin
        fail("window with no pass issued");
      end else begin
        p    = expect_q.pop_front();
        lens = int'(p.lens);
        ix   = int'(p.sx >> 5);
        iy   = int'(p.sy >> 5);
        x1   = (ix == 8 * int'(cfg_tiles_x) - 1) ? 8 * (int'(cfg_tiles_x) - 1) : ix + 1;
        y1   = (iy == 8 * int'(cfg_tiles_y) - 1) ? 8 * (int'(cfg_tiles_y) - 1) : iy + 1;
        if (d_p00 != img(lens, ix, iy) || d_p10 != img(lens, x1, iy)
            || d_p01 != img(lens, ix, y1) || d_p11 != img(lens, x1, y1))
          fail($sformatf("window of lens %0d at (%0d, %0d): %h %h %h %h", lens, ix, iy,
                         d_p00, d_p10, d_p01, d_p11));
        if (d_fx != p.sx[4:0] || d_fy != p.sy[4:0] || d_w != p.w || d_kind != p.kind
            || d_last != p.last || d_first != p.first)
          fail($sformatf("fields of the pass at (%0d, %0d) out of order", ix, iy));
        if (!frame_read[lens][ix >> 3][iy >> 3] || !frame_read[lens][x1 >> 3][iy >> 3]
            || !frame_read[lens][ix >> 3][y1 >> 3] || !frame_read[lens][x1 >> 3][y1 >> 3])
          fail($sformatf("window at (%0d, %0d) served from a tile not read in this frame", ix, iy));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frames: settings and passes, generated before the run
  // ---------------------------------------------------------------------------
  typedef struct {
    string name;
    int    tiles_x;
    int    tiles_y;
    int    lat_min;
    int    lat_max;
    int    bubble_pct;
    int    out_high_pct;
    int    out_high_at;
    int    error_pct;
    int    r_gap_pct;
    int    ar_ready_pct;
    int    first;
    int    count;
  } frame_t;

  frame_t frames[$];
  pass_t  all_passes[$];
  frame_t plan;
  int     xmax;
  int     ymax;
  int     frame_passes;

  function automatic int clampi(int v, int lo, int hi);
    return v < lo ? lo : (v > hi ? hi : v);
  endfunction

  function automatic void new_frame(string name, int tiles_x, int tiles_y);
    plan.name         = name;
    plan.tiles_x      = tiles_x;
    plan.tiles_y      = tiles_y;
    plan.lat_min      = 20;
    plan.lat_max      = 100;
    plan.bubble_pct   = 0;
    plan.out_high_pct = 0;
    plan.out_high_at  = -1;
    plan.error_pct    = 0;
    plan.r_gap_pct    = 10;
    plan.ar_ready_pct = 70;
    plan.first        = all_passes.size();
    plan.count        = 0;
    xmax = (8 * tiles_x - 1) * 32;
    ymax = (8 * tiles_y - 1) * 32;
    frame_passes = 0;
  endfunction

  function automatic void end_frame();
    plan.count = all_passes.size() - plan.first;
    frames.push_back(plan);
  endfunction

  function automatic void add_pass(int lens, int sx, int sy, int kind);
    pass_t p;
    p.lens  = 1'(lens);
    p.sx    = 17'(clampi(sx, 0, xmax));
    p.sy    = 17'(clampi(sy, 0, ymax));
    p.w     = 9'($urandom_range(256));
    p.kind  = 2'(kind);
    p.last  = (frame_passes % 16) == 15;
    p.first = frame_passes == 0;
    frame_passes++;
    all_passes.push_back(p);
  endfunction

  // slow path across the image, like a strip row after row
  function automatic void gen_walk(int n, int lens, int dx, int dy, int seam_pct);
    int sx;
    int sy;
    sx = int'($urandom_range(xmax));
    sy = int'($urandom_range(ymax / 4));
    for (int i = 0; i < n; i++) begin
      int col;
      col = i % 16;
      if (col == 0) begin
        sx = clampi(sx + dx * 16 - 15 * 40 + int'($urandom_range(20)) - 10, 0, xmax);
        sy = clampi(sy + dy, 0, ymax);
      end
      if ($urandom_range(99) < 32'(seam_pct)) begin
        add_pass(0, sx + col * 40, sy + col * 3, 1);
        add_pass(1, xmax - sx - col * 40, sy + col * 3, 2);
      end else begin
        add_pass(lens, sx + col * 40, sy + col * 3, 0);
      end
    end
  endfunction

  // windows far apart, mostly misses
  function automatic void gen_scatter(int n);
    for (int i = 0; i < n; i++)
      add_pass(int'($urandom_range(1)), int'($urandom_range(xmax)), int'($urandom_range(ymax)), 0);
  endfunction

  // windows in tiles that share one set: tx apart by 4, ty apart by 8
  function automatic void gen_conflict(int n);
    int tx;
    int ty;
    tx = int'($urandom_range(3));
    ty = int'($urandom_range(7));
    for (int i = 0; i < n; i++) begin
      int ntx;
      int nty;
      ntx = tx + 4 * int'($urandom_range((plan.tiles_x - 1 - tx) / 4));
      nty = ty + 8 * int'($urandom_range((plan.tiles_y - 1 - ty) / 8));
      add_pass(0, (8 * ntx + int'($urandom_range(7))) * 32 + int'($urandom_range(31)),
                  (8 * nty + int'($urandom_range(7))) * 32 + int'($urandom_range(31)), 0);
    end
  endfunction

  // a few tiles needed again and again while their reads are in flight
  function automatic void gen_pending(int n);
    int sx0;
    int sy0;
    sx0 = int'($urandom_range(xmax - 512));
    sy0 = int'($urandom_range(ymax - 512));
    for (int i = 0; i < n; i++)
      add_pass(int'($urandom_range(1)), sx0 + int'($urandom_range(511)),
               sy0 + int'($urandom_range(511)), 0);
  endfunction

  // one reader of a fresh tile, then passes in the set of the tile below
  function automatic void gen_prefetch_meets_demand(int n);
    for (int i = 0; i < n; i++) begin
      int tx;
      int ty;
      tx = int'($urandom_range(plan.tiles_x - 1));
      ty = int'($urandom_range(plan.tiles_y - 10));
      add_pass(0, (8 * tx + 2) * 32, (8 * ty + 2) * 32, 0);
      add_pass(0, (8 * tx + 2) * 32, (8 * ty + 2) * 32, 0);
      repeat ($urandom_range(2))
        add_pass(0, (8 * tx + 3) * 32, (8 * ty + 3) * 32, 0);
      add_pass(0, (8 * tx + 2) * 32, (8 * (ty + 9) + 2) * 32, 0);
      add_pass(0, (8 * tx + 2) * 32, (8 * (ty + 1) + 2) * 32, 0);
    end
  endfunction

  // a tile read, its prefetch of the tile below in flight, then a lookup of
  // that tile after a chosen number of hits
  function automatic void gen_prefetch_race(int hits);
    int tx;
    int ty;
    tx = int'($urandom_range(plan.tiles_x - 1));
    ty = int'($urandom_range(plan.tiles_y - 2));
    for (int i = 0; i < hits; i++)
      add_pass(0, (8 * tx + 1) * 32 + i % 16, (8 * ty + 1) * 32, 0);
    add_pass(0, (8 * tx + 1) * 32, (8 * (ty + 1) + 1) * 32, 0);
    for (int i = 0; i < 4; i++)
      add_pass(0, (8 * tx + 2) * 32, (8 * (ty + 1) + 2) * 32, 0);
  endfunction

  // windows at the right and bottom edges of the image
  function automatic void gen_edges(int n);
    for (int i = 0; i < n; i++) begin
      case ($urandom_range(2))
        0: add_pass(0, xmax - int'($urandom_range(3)) * 32, int'($urandom_range(ymax)), 0);
        1: add_pass(1, int'($urandom_range(xmax)), ymax - int'($urandom_range(3)) * 32, 0);
        default: add_pass(0, xmax, ymax, 0);
      endcase
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------
  function automatic void scenario(string name);
    case (name)
      "walk": begin
        new_frame(name, 20, 16);
        gen_walk(1200, 0, 2, 6, 0);
        end_frame();
      end
      "seam_pairs": begin
        new_frame(name, 16, 16);
        gen_walk(800, 0, -1, 5, 40);
        end_frame();
      end
      "set_conflict": begin
        new_frame(name, 16, 24);
        gen_conflict(300);
        end_frame();
      end
      "pending_collision": begin
        new_frame(name, 12, 12);
        plan.lat_min = 60;
        for (int i = 0; i < 20; i++)
          gen_pending(20);
        end_frame();
      end
      "scatter": begin
        new_frame(name, 24, 24);
        gen_scatter(300);
        end_frame();
      end
      "prefetch_meets_demand": begin
        for (int lat = 1; lat <= 12; lat++) begin
          new_frame(name, 8, 24);
          plan.lat_min = lat;
          plan.lat_max = lat + 3;
          gen_prefetch_meets_demand(30);
          end_frame();
        end
      end
      "wait_meets_last_write": begin
        for (int gap = -1; gap <= 40; gap += 41) begin
          for (int hits = 4; hits <= 64; hits++) begin
            new_frame(name, 10, 20);
            plan.lat_min   = 12;
            plan.lat_max   = 12;
            plan.r_gap_pct = gap;
            if (gap < 0)
              plan.ar_ready_pct = 100;
            gen_prefetch_race(hits);
            end_frame();
          end
        end
      end
      "miss_at_hold_onset": begin
        for (int offset = 0; offset < 16; offset++) begin
          new_frame(name, 8, 8);
          plan.out_high_at = offset;
          add_pass(0, 100, 100, 0);
          add_pass(0, 120, 110, 0);
          add_pass(0, 700, 100, 0);
          add_pass(1, 100, 100, 0);
          add_pass(0, 130, 100, 0);
          end_frame();
        end
      end
      "miss_then_next": begin
        for (int i = 0; i < 40; i++) begin
          new_frame(name, 12, 12);
          gen_scatter(2);
          gen_pending(3);
          gen_scatter(2);
          end_frame();
        end
      end
      "out_high_random": begin
        new_frame(name, 16, 16);
        plan.out_high_pct = 15;
        gen_walk(600, 1, 1, 7, 30);
        gen_conflict(100);
        end_frame();
      end
      "axi_errors": begin
        new_frame(name, 12, 12);
        plan.error_pct = 5;
        gen_walk(400, 0, 1, 4, 20);
        end_frame();
      end
      "edges": begin
        new_frame(name, 5, 3);
        gen_edges(200);
        end_frame();
        new_frame(name, 9, 17);
        gen_edges(200);
        end_frame();
      end
      "frames": begin
        for (int f = 0; f < 3; f++) begin
          new_frame(name, 8, 8);
          gen_pending(100);
          end_frame();
        end
      end
      default: begin
        $display("ERROR unknown scenario %s", name);
        errors++;
      end
    endcase
  endfunction

  string all_scenarios[] = '{"walk", "seam_pairs", "set_conflict", "pending_collision", "scatter",
                             "prefetch_meets_demand", "wait_meets_last_write",
                             "miss_at_hold_onset", "miss_then_next", "out_high_random",
                             "axi_errors", "edges", "frames"};
  string test;
  int    seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test))
      test = "all";
    if (test == "all") begin
      foreach (all_scenarios[i])
        scenario(all_scenarios[i]);
    end else begin
      scenario(test);
    end
  end

  // ---------------------------------------------------------------------------
  // Frame sequencer
  // ---------------------------------------------------------------------------
  typedef enum int { SEQ_RESET, SEQ_CONFIG, SEQ_START, SEQ_RUN, SEQ_DRAIN, SEQ_DONE } seq_t;

  seq_t   seq = SEQ_RESET;
  int     seq_wait = 0;
  int     idle_run = 0;
  int     frame_index = 0;
  int     frame_begin = 0;
  frame_t now;

  always @(posedge clk) begin
    case (seq)
      SEQ_RESET: begin
        drive_tiles_x   <= 9'd8;
        drive_tiles_y   <= 9'd8;
        drive_lens_base <= '0;
        seq_wait <= seq_wait + 1;
        if (seq_wait == 4) begin
          drive_rst <= 1'b1;
          seq        <= SEQ_CONFIG;
        end
      end
      SEQ_CONFIG: begin
        if (frame_index == frames.size()) begin
          seq <= SEQ_DONE;
        end else begin
          now = frames[frame_index];
          $display("frame %0d: %s", frame_index, now.name);
          drive_tiles_x      <= 9'(now.tiles_x);
          drive_tiles_y      <= 9'(now.tiles_y);
          drive_lens_base[0] <= 32'h0120_0000 + 32'($urandom_range(255));
          drive_lens_base[1] <= 32'h7F00_0000 + 32'($urandom_range(255));
          lat_min      = now.lat_min;
          lat_max      = now.lat_max;
          bubble_pct   = now.bubble_pct;
          error_pct    = now.error_pct;
          r_gap_pct    = now.r_gap_pct;
          ar_ready_pct = now.ar_ready_pct;
          seq_wait     <= 0;
          seq          <= SEQ_START;
        end
      end
      SEQ_START: begin
        seq_wait <= seq_wait + 1;
        drive_frame_start <= seq_wait == 2;
        if (seq_wait == 2) begin
          foreach (frame_read[l, x, y])
            frame_read[l][x][y] = 1'b0;
          for (int i = 0; i < now.count; i++)
            issue_q.push_back(all_passes[now.first + i]);
          frame_begin <= cycle + 1;
          seq_wait    <= 0;
          seq         <= SEQ_RUN;
        end
      end
      SEQ_RUN: begin
        drive_frame_start <= 1'b0;
        seq_wait    <= seq_wait + 1;
        if (issue_q.size() == 0 && expect_q.size() == 0 && fill_idle && read_q.size() == 0
            && !m_axi_arvalid && !u_fill.fill_n_valid) begin
          idle_run <= idle_run + 1;
          if (idle_run == 8) begin
            idle_run <= 0;
            seq_wait <= 0;
            seq      <= SEQ_DRAIN;
          end
        end else begin
          idle_run <= 0;
        end
        if (seq_wait > 200000) begin
          fail($sformatf("%s: no progress, %0d passes left", now.name,
                         expect_q.size() + issue_q.size()));
          issue_q.delete();
          expect_q.delete();
          seq_wait <= 0;
          seq      <= SEQ_DRAIN;
        end
      end
      SEQ_DRAIN: begin
        seq_wait <= seq_wait + 1;
        if (seq_wait == 4) begin
          if (u_hold.hold_replay_count != 2'd0 || hold_active || !fill_idle)
            fail($sformatf("%s: hold %0d, replay %0d or fill %0d left at the end", now.name,
                           hold_active, u_hold.hold_replay_count, fill_idle));
          frame_index <= frame_index + 1;
          seq         <= SEQ_CONFIG;
        end
      end
      default: begin
        if (n_axi_error != n_error_beats)
          fail($sformatf("%0d error beats sent, %0d error events", n_error_beats, n_axi_error));
        if (n_prefetch > n_reads)
          fail("more prefetches than reads");
        $display("windows %0d, demand misses %0d, reads %0d, prefetches %0d, held cycles %0d, error beats %0d",
                 checked, n_miss, n_reads, n_prefetch, n_hold, n_error_beats);
        $display("meetings: wait on last write %0d, prefetch held off %0d, prefetch promoted %0d, replayed pass missed %0d, write in first held cycle %0d, hold onset with pass in D %0d",
                 n_wait_on_write, n_pf_excluded, n_promote, n_catch_replayed, n_write_first_held,
                 n_onset_with_pass);
        if (errors == 0 && checked > 0)
          $display("1 passed, 0 failed");
        else
          $display("0 passed, 1 failed");
        $finish;
      end
    endcase
  end

  // out_high: random, or a two-cycle pulse at a fixed offset from the frame start
  always @(posedge clk) begin
    if (seq != SEQ_RUN)
      drive_out_high <= 1'b0;
    else if (now.out_high_at >= 0)
      drive_out_high <= (cycle - frame_begin) == now.out_high_at
               || (cycle - frame_begin) == now.out_high_at + 1;
    else
      drive_out_high <= $urandom_range(99) < 32'(now.out_high_pct);
  end

endmodule
