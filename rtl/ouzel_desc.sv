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
  // The port arrives late in the cycle, so every flag that the push can
  // change is formed from registers first and picked by the push at the end.
  logic        desc_ready_q;
  logic [11:0] desc_expected_row;
  logic [8:0]  desc_strip;
  logic        desc_done;
  logic        accept;
  logic        match;
  logic        push;
  logic        row_wrap;
  logic        last_needed;
  logic        frame_empty;

  assign accept      = desc_valid & desc_ready_q;
  assign match       = desc_data[159:144] == {4'd0, desc_expected_row};
  assign push        = accept & match;
  assign row_wrap    = desc_expected_row + 12'd1 == cfg_out_rows;
  assign last_needed = row_wrap & (desc_strip + 9'd1 == cfg_out_strips);
  assign frame_empty = (cfg_out_strips == 9'd0) | (cfg_out_rows == 12'd0);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      desc_expected_row <= 12'd0;
      desc_strip        <= 9'd0;
      desc_done         <= 1'b1;
      ev_desc_drop      <= 1'b0;
    end else begin
      ev_desc_drop <= accept & ~match;
      if (frame_start) begin
        desc_expected_row <= 12'd0;
        desc_strip        <= 9'd0;
        desc_done         <= frame_empty;
      end else if (push) begin
        desc_expected_row <= row_wrap ? 12'd0 : desc_expected_row + 12'd1;
        desc_strip        <= desc_strip + 9'(row_wrap);
        desc_done         <= desc_done | last_needed;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO
  // ---------------------------------------------------------------------------
  // The write side runs on the free clock so that the port never waits on
  // the hold. Only the read pointer belongs to the front stage group. Every
  // accepted descriptor is written into the free entry at the write pointer,
  // and only a matching one moves the pointer, so a dropped one is never read.
  logic [DEPTH-1:0][143:0] desc_fifo_entry;
  logic [2:0]              desc_write_pointer;
  logic [2:0]              desc_read_pointer;
  logic [2:0]              read_pointer_next;
  logic [2:0]              count_after_read;
  logic                    read_advance;

  assign read_advance      = issue_pop & run;
  assign read_pointer_next = frame_start ? 3'd0 : desc_read_pointer + 3'(read_advance);
  assign count_after_read  = desc_write_pointer - read_pointer_next;

  always_ff @(posedge clk) begin
    if (accept)
      desc_fifo_entry[desc_write_pointer[1:0]] <= desc_data[143:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n || frame_start)
      desc_write_pointer <= 3'd0;
    else if (push)
      desc_write_pointer <= desc_write_pointer + 3'd1;
  end

  always_ff @(posedge read_clk) begin
    if (!rst_sync_n)
      desc_read_pointer <= 3'd0;
    else
      desc_read_pointer <= read_pointer_next;
  end

  assign desc_head_valid   = desc_write_pointer != desc_read_pointer;
  assign desc_head_vectors = desc_fifo_entry[desc_read_pointer[1:0]];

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
      ready_next = frame_busy & ~desc_done & ~last_needed & room_if_push;
    else
      ready_next = frame_busy & ~desc_done & room_if_hold;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      desc_ready_q <= 1'b0;
    else
      desc_ready_q <= ready_next;
  end

  assign desc_ready = desc_ready_q & rst_sync_n;

endmodule
