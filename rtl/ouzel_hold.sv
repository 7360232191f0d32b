// ============================================================================
// ouzel_hold.sv   Global hold, replay buffer and stage enables
// ============================================================================

module ouzel_hold (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        frame_start,

  // pass in X2
  input  logic        x2_valid,
  input  logic        x2_lens,
  input  logic [16:0] x2_sx,
  input  logic [16:0] x2_sy,
  input  logic [8:0]  x2_w,
  input  logic [1:0]  x2_kind,
  input  logic        x2_last,
  input  logic        x2_first,

  // hold causes
  input  logic [1:0]  cache_miss,
  input  logic [1:0]  cache_waiting,
  input  logic        fill_write_next,
  input  logic        out_high,

  // pass in T, to both caches
  output logic        t_valid,
  output logic        t_lens,
  output logic [16:0] t_sx,
  output logic [16:0] t_sy,
  output logic [8:0]  t_w,
  output logic [1:0]  t_kind,
  output logic        t_last,
  output logic        t_first,
  output logic        t_catch,
  output logic [1:0]  t_run,
  output logic [1:0][4:0] t_index,

  // stage enables
  output logic [15:0] front_run,
  output logic [15:0] back_run,

  // status
  output logic        hold_active,
  output logic        ev_demand_miss
);

  localparam int PASS_BITS = 48;

  // ---------------------------------------------------------------------------
  // Pass in T: replay head first, then X2
  // ---------------------------------------------------------------------------
  logic [PASS_BITS-1:0] x2_pass;
  logic [PASS_BITS-1:0] t_pass;
  logic [PASS_BITS-1:0] hold_replay_head;
  logic [PASS_BITS-1:0] hold_replay_tail;
  logic [PASS_BITS-1:0] hold_copy;
  logic [1:0]           hold_replay_count;
  logic                 hold_h;
  logic                 from_replay;

  // The select of the T pass is held in four kept copies of twelve bits
  // each, so that it reaches both caches without a buffer tree.
  logic [3:0] hold_select;

  assign x2_pass     = {x2_lens, x2_sx, x2_sy, x2_w, x2_kind, x2_last, x2_first};
  assign from_replay = hold_replay_count != 2'd0;
  assign t_valid     = hold_select[3] | x2_valid;

  for (genvar g = 0; g < 4; g++) begin : g_select
    assign t_pass[12*g +: 12] = hold_select[g] ? hold_replay_head[12*g +: 12] : x2_pass[12*g +: 12];
  end

  assign {t_lens, t_sx, t_sy, t_w, t_kind, t_last, t_first} = t_pass;

  // ---------------------------------------------------------------------------
  // Hold causes
  // ---------------------------------------------------------------------------
  // A miss flag is registered in the cache, so the pass now in T has been
  // looked up behind the missing one and is caught with it.
  logic catch_now;
  logic hold_next;
  logic t_advance;
  logic take_x2;

  assign catch_now = cache_miss[0] | cache_miss[1];
  assign hold_next = catch_now | cache_waiting[0] | cache_waiting[1] | fill_write_next | out_high;
  assign t_advance = ~hold_h;
  assign take_x2   = t_advance & ~from_replay & x2_valid;

  assign t_catch        = catch_now;
  assign ev_demand_miss = catch_now;

  // ---------------------------------------------------------------------------
  // Replay buffer
  // ---------------------------------------------------------------------------
  // On a catch the buffer holds at most one pass, so it becomes the missing
  // pass followed by that pass or by the pass taken from X2.
  logic [1:0] replay_count_next;

  always_comb begin
    replay_count_next = hold_replay_count;
    if (frame_start)
      replay_count_next = 2'd0;
    else if (catch_now)
      replay_count_next = (from_replay | take_x2) ? 2'd2 : 2'd1;
    else if (t_advance & from_replay)
      replay_count_next = hold_replay_count - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      hold_replay_count <= 2'd0;
    else
      hold_replay_count <= replay_count_next;
  end

  // Each cache gets its own copy of the set bits {sy[10:8], sx[9:8]}, which
  // steer its whole table read.
  logic [1:0] hold_index_select;

  for (genvar c = 0; c < 2; c++) begin : g_index
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_sync_n)
        hold_index_select[c] <= 1'b0;
      else
        hold_index_select[c] <= replay_count_next != 2'd0;
    end

    assign t_index[c] = hold_index_select[c] ? {hold_replay_head[23:21], hold_replay_head[39:38]}
                                             : {x2_sy[10:8], x2_sx[9:8]};
  end

  for (genvar g = 0; g < 4; g++) begin : g_select_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_sync_n)
        hold_select[g] <= 1'b0;
      else
        hold_select[g] <= replay_count_next != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (catch_now) begin
      hold_replay_head <= hold_copy;
      hold_replay_tail <= from_replay ? hold_replay_head : x2_pass;
    end else if (t_advance & from_replay) begin
      hold_replay_head <= hold_replay_tail;
    end
  end

  // copy of the pass that entered D, in case its miss flag is seen
  always_ff @(posedge clk) begin
    if (t_advance & t_valid)
      hold_copy <= t_pass;
  end

  // ---------------------------------------------------------------------------
  // Hold register and replicated enables
  // ---------------------------------------------------------------------------
  // Each enable copy is its own kept flop so that it drives only a few gates.
  logic [15:0] hold_front_run;
  logic [15:0] hold_back_run;
  logic [1:0]  hold_t_run;
  logic front_next;
  logic back_next;

  assign front_next = ~hold_next & (replay_count_next == 2'd0);
  assign back_next  = ~(hold_next & hold_h);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      hold_h      <= 1'b0;
      hold_active <= 1'b0;
    end else begin
      hold_h      <= hold_next;
      hold_active <= hold_next;
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_front
    logic copy;
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_sync_n)
        copy <= 1'b1;
      else
        copy <= front_next;
    end
    assign hold_front_run[i] = copy;
  end

  for (genvar i = 0; i < 16; i++) begin : g_back
    logic copy;
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_sync_n)
        copy <= 1'b1;
      else
        copy <= back_next;
    end
    assign hold_back_run[i] = copy;
  end

  for (genvar i = 0; i < 2; i++) begin : g_t
    logic copy;
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_sync_n)
        copy <= 1'b1;
      else
        copy <= ~hold_next;
    end
    assign hold_t_run[i] = copy;
  end

  assign front_run = hold_front_run;
  assign back_run  = hold_back_run;
  assign t_run     = hold_t_run;

endmodule
