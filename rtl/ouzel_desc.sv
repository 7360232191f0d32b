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
  logic        desc_ready_q;
  logic [11:0] desc_expected_row;
  logic [8:0]  desc_strip;
  logic        accept;
  logic        match;
  logic        push;
  logic        row_wrap;
  logic        frame_empty;

  assign accept      = desc_valid & desc_ready;
  assign match       = desc_data[159:144] == {4'd0, desc_expected_row};
  assign push        = accept & match;
  assign row_wrap    = desc_expected_row + 12'd1 == cfg_out_rows;
  assign frame_empty = (cfg_out_strips == 9'd0) | (cfg_out_rows == 12'd0);

  logic [11:0] expected_row_next;
  logic [8:0]  strip_next;

  always_comb begin
    expected_row_next = desc_expected_row;
    strip_next        = desc_strip;
    if (frame_start) begin
      expected_row_next = 12'd0;
      strip_next        = 9'd0;
    end else if (push) begin
      if (row_wrap) begin
        expected_row_next = 12'd0;
        strip_next        = desc_strip + 9'd1;
      end else begin
        expected_row_next = desc_expected_row + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      desc_expected_row <= 12'd0;
      desc_strip        <= 9'd0;
      ev_desc_drop      <= 1'b0;
    end else begin
      desc_expected_row <= expected_row_next;
      desc_strip        <= strip_next;
      ev_desc_drop      <= accept & ~match;
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO
  // ---------------------------------------------------------------------------
  // The write side runs on the free clock so that the port never waits on
  // the hold. Only the read pointer belongs to the front stage group.
  logic [DEPTH-1:0][143:0] desc_fifo_entry;
  logic [2:0]              desc_write_pointer;
  logic [2:0]              desc_read_pointer;
  logic [2:0]              write_pointer_next;
  logic [2:0]              read_pointer_next;
  logic [2:0]              count_next;
  logic                    read_advance;

  assign read_advance       = issue_pop & run;
  assign write_pointer_next = frame_start ? 3'd0 : desc_write_pointer + 3'(push);
  assign read_pointer_next  = frame_start ? 3'd0 : desc_read_pointer + 3'(read_advance);
  assign count_next         = write_pointer_next - read_pointer_next;

  always_ff @(posedge clk) begin
    if (push)
      desc_fifo_entry[desc_write_pointer[1:0]] <= desc_data[143:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      desc_write_pointer <= 3'd0;
    else
      desc_write_pointer <= write_pointer_next;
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
  // Registered from the next state, and forced low by the reset at once.
  logic ready_next;

  assign ready_next = frame_busy & ~frame_empty & (strip_next != cfg_out_strips) & (count_next != 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_sync_n)
      desc_ready_q <= 1'b0;
    else
      desc_ready_q <= ready_next;
  end

  assign desc_ready = desc_ready_q & rst_sync_n;

endmodule
