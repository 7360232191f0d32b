// ============================================================================
// ouzel_desc.sv   Row descriptor FIFO and sequence check
// ============================================================================

module ouzel_desc (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic         run,

  // frame
  input  logic         frame_start,
  input  logic         frame_busy,
  input  logic [8:0]   cfg_out_strips,
  input  logic [11:0]  cfg_out_rows,

  // descriptor port
  input  logic [159:0] desc_data,
  input  logic         desc_valid,
  output logic         desc_ready,

  // head of the FIFO, popped by issue at a row start
  output logic         desc_head_valid,
  output logic [143:0] desc_head_vectors,
  input  logic         issue_pop,

  output logic         ev_desc_drop
);

  localparam int DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Read side clock
  // ---------------------------------------------------------------------------
  logic read_clk;

  ouzel_clock_gate u_gate_read (
    .clk     (clk),
    .enable  (run | frame_start | ~rst_sync_n),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // ---------------------------------------------------------------------------
  // Sequence check
  // ---------------------------------------------------------------------------
  // The port arrives late in the cycle, so the row compare goes straight into
  // desc_push_q, and the counters take the push one cycle later. Until then
  // the state is read through the pending push, so a descriptor right behind
  // is checked against the right row and the head is visible at once.
  logic        desc_ready_q;
  logic        desc_push_q;
  logic [11:0] desc_expected_row;
  logic [8:0]  desc_strip;
  logic        desc_done;
  logic [2:0]  desc_write_pointer;
  logic [2:0]  desc_read_pointer;

  logic        pending_wrap;
  logic [11:0] expected_row;
  logic [8:0]  strip;
  logic        done;
  logic [2:0]  write_pointer;
  logic        row_wrap;
  logic        last_needed;
  logic        frame_empty;
  logic        accept;
  logic        match;

  assign pending_wrap  = desc_expected_row + 12'd1 == cfg_out_rows;
  assign expected_row  = !desc_push_q ? desc_expected_row : pending_wrap ? 12'd0 : desc_expected_row + 12'd1;
  assign strip         = desc_strip + 9'(desc_push_q & pending_wrap);
  assign done          = desc_done | (desc_push_q & pending_wrap & (desc_strip + 9'd1 == cfg_out_strips));
  assign write_pointer = desc_write_pointer + 3'(desc_push_q);

  assign row_wrap    = expected_row + 12'd1 == cfg_out_rows;
  assign last_needed = row_wrap & (strip + 9'd1 == cfg_out_strips);
  assign frame_empty = (cfg_out_strips == 9'd0) | (cfg_out_rows == 12'd0);
  assign accept      = desc_valid & desc_ready_q;
  assign match       = desc_data[159:144] == {4'd0, expected_row};

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      desc_push_q        <= 1'b0;
      desc_expected_row  <= 12'd0;
      desc_strip         <= 9'd0;
      desc_done          <= 1'b1;
      desc_write_pointer <= 3'd0;
      ev_desc_drop       <= 1'b0;
    end else if (frame_start) begin
      desc_push_q        <= 1'b0;
      desc_expected_row  <= 12'd0;
      desc_strip         <= 9'd0;
      desc_done          <= frame_empty;
      desc_write_pointer <= 3'd0;
      ev_desc_drop       <= 1'b0;
    end else begin
      desc_push_q        <= accept & match;
      desc_expected_row  <= expected_row;
      desc_strip         <= strip;
      desc_done          <= done;
      desc_write_pointer <= write_pointer;
      ev_desc_drop       <= accept & ~match;
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO
  // ---------------------------------------------------------------------------
  // The write side runs on the free clock so that the port never waits on
  // the hold. Only the read pointer belongs to the front stage group. Every
  // accepted descriptor is written into the free entry at the write pointer,
  // and only a matching one moves the pointer, so a dropped one is never read.
  // Each entry has a clock gate of its own, since the entries hold still for
  // hundreds of cycles between descriptors. The gate at the write pointer
  // opens whenever ready is high, and the entry then also takes the port's
  // data in cycles without a descriptor. That entry is free, and the
  // pointer moves only on a push. desc_valid stays out of the enable, so
  // no clock gate times against the port's input delay.
  logic [DEPTH-1:0][143:0] desc_fifo_entry;
  logic [2:0]              read_pointer_next;
  logic [2:0]              count_after_read;
  logic                    read_advance;

  assign read_advance      = issue_pop & run;
  assign read_pointer_next = (!rst_sync_n || frame_start) ? 3'd0 : desc_read_pointer + 3'(read_advance);
  assign count_after_read  = write_pointer - read_pointer_next;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    ouzel_clock_gate u_gate_entry (
      .clk     (clk),
      .enable  (desc_ready_q & (write_pointer[1:0] == 2'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [143:0] desc_entry;

    always_ff @(posedge entry_clk) begin
      desc_entry <= desc_data[143:0];
    end

    assign desc_fifo_entry[e] = desc_entry;
  end

  always_ff @(posedge read_clk) begin
    desc_read_pointer <= read_pointer_next;
  end

  assign desc_head_valid = write_pointer != desc_read_pointer;

  // The head is read in slices of 24 bits, each through its own one-hot
  // copy of the read pointer.
  localparam int SLICE_BITS  = 24;
  localparam int READ_SLICES = 144 / SLICE_BITS;

  for (genvar g = 0; g < READ_SLICES; g++) begin : g_read
    logic [DEPTH-1:0]      desc_read_select;
    logic [SLICE_BITS-1:0] slice;

    (* keep *)
    always_ff @(posedge read_clk) begin
      desc_read_select <= DEPTH'(1) << read_pointer_next[1:0];
    end

    always_comb begin
      logic [143:0] entry;
      slice = '0;
      for (int e = 0; e < DEPTH; e++) begin
        entry = desc_fifo_entry[e];
        slice = slice | (entry[SLICE_BITS*g +: SLICE_BITS] & {SLICE_BITS{desc_read_select[e]}});
      end
    end

    assign desc_head_vectors[SLICE_BITS*g +: SLICE_BITS] = slice;
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------
  // Registered from the next state, and forced low by the reset at once. The
  // next state takes every accepted descriptor as a push, so the row compare
  // stays off this path. After a dropped descriptor ready may fall for one
  // cycle more than needed.
  logic room_if_push;
  logic room_if_hold;
  logic ready_next;

  assign room_if_push = count_after_read < 3'(DEPTH - 1);
  assign room_if_hold = count_after_read != 3'(DEPTH);

  always_comb begin
    if (frame_start)
      ready_next = frame_busy & ~frame_empty;
    else if (accept)
      ready_next = frame_busy & ~done & ~last_needed & room_if_push;
    else
      ready_next = frame_busy & ~done & room_if_hold;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      desc_ready_q <= 1'b0;
    else
      desc_ready_q <= ready_next;
  end

  assign desc_ready = desc_ready_q & rst_sync_n;

endmodule
