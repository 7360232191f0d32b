// ============================================================================
// ouzel_out.sv   Output register, output FIFO and pixel stream
// ============================================================================

module ouzel_out (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        rst_data_n,
  input  logic        scan_en,
  input  logic        run,

  // blended pixel from S, as a carry-save pair per channel
  input  logic             s_valid,
  input  logic [2:0][17:0] s_sum,
  input  logic [2:0][17:0] s_carry,
  input  logic             s_last,
  input  logic             s_first,

  // AXI4-Stream master
  output logic [31:0] pix_tdata,
  output logic        pix_tvalid,
  input  logic        pix_tready,
  output logic        pix_tlast,
  output logic        pix_tuser,

  // to hold and registers
  output logic        out_high,
  output logic        ev_pixel
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  // The FIFO holds STORE_DEPTH words behind the stream register. out_high
  // is raised with three places still free. The back stages stop two cycles
  // after out_high rises (the hold register, then the second held cycle), so
  // two more words can arrive, and one place is spare.
  localparam int STORE_DEPTH = 7;
  localparam int CAPACITY    = STORE_DEPTH + 1;
  localparam int HIGH_WATER  = CAPACITY - 3;

  // ---------------------------------------------------------------------------
  // O, output register
  // ---------------------------------------------------------------------------
  // O completes the blend with the carry-propagate add and the rounding.
  logic [29:0] blended;

  always_comb begin
    for (int c = 0; c < 3; c++)
      blended[10*c +: 10] = 10'((s_sum[c] + s_carry[c] + 18'd128) >> 8);
  end

  logic        o_clk;
  logic        out_o_valid;
  logic [29:0] out_o_pixel;
  logic        out_o_last;
  logic        out_o_first;

  ouzel_clock_gate u_gate_o (
    .clk     (clk),
    .enable  (run | ~rst_sync_n),
    .scan_en (scan_en),
    .gclk    (o_clk)
  );

  always_ff @(posedge o_clk) begin
    if (!rst_sync_n) begin
      out_o_valid <= 1'b0;
      out_o_last  <= 1'b0;
      out_o_first <= 1'b0;
    end else begin
      out_o_valid <= s_valid;
      out_o_last  <= s_last;
      out_o_first <= s_first;
    end
  end

  always_ff @(posedge o_clk) begin
    out_o_pixel <= blended;
  end

  // ---------------------------------------------------------------------------
  // FIFO control
  // ---------------------------------------------------------------------------
  logic        push;
  logic        pop;
  logic        stream_valid;
  logic        stream_free;
  logic        store_empty;
  logic        store_read;
  logic        store_write;
  logic        bypass;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer_next;
  logic [2:0]  read_pointer_next;
  logic [3:0]  store_count;
  logic [3:0]  store_count_next;
  logic [3:0]  total_next;
  logic        stream_next;

  // O hands its word on in every cycle that the back stages advance
  assign push        = out_o_valid & run;
  assign pop         = stream_valid & pix_tready;
  assign stream_free = ~stream_valid | pop;
  assign store_empty = store_count == 4'd0;
  assign store_read  = stream_free & ~store_empty;
  assign bypass      = stream_free & store_empty & push;
  assign store_write = push & ~bypass;

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    advance = (pointer == 3'(STORE_DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  assign store_count_next = store_count + 4'(store_write) - 4'(store_read);
  assign stream_next      = ~stream_free | store_read | bypass;
  assign total_next       = store_count_next + 4'(stream_next);

  assign write_pointer_next = !rst_sync_n ? 3'd0 : store_write ? advance(write_pointer) : write_pointer;
  assign read_pointer_next  = !rst_sync_n ? 3'd0 : store_read ? advance(read_pointer) : read_pointer;

  always_ff @(posedge clk) begin
    write_pointer <= write_pointer_next;
    read_pointer  <= read_pointer_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      store_count   <= 4'd0;
      out_high      <= 1'b0;
      ev_pixel      <= 1'b0;
    end else begin
      store_count <= store_count_next;
      out_high    <= total_next >= 4'(HIGH_WATER);
      ev_pixel    <= pop;
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO storage, last and first kept beside the pixel
  // ---------------------------------------------------------------------------
  // The write pointer drives a one-hot copy that opens the clock gate of
  // the entry at the pointer on every push, and the pointer moves only on a
  // store write. The entry at the pointer is free on every push, because
  // the high-water mark leaves the store one place short of full.
  // pix_tready stays out of the enable, so no clock gate times against the
  // port's input delay. The read pointer drives two one-hot copies, one for
  // each half of the head read.
  logic [31:0]                  store_word [STORE_DEPTH];
  logic [31:0]                  store_head;
  logic [STORE_DEPTH-1:0]       out_write_select;
  logic [1:0][STORE_DEPTH-1:0]  out_read_select;

  (* keep *)
  always_ff @(posedge clk) begin
    out_write_select <= STORE_DEPTH'(1) << write_pointer_next;
    out_read_select  <= {2{STORE_DEPTH'(1) << read_pointer_next}};
  end

  for (genvar e = 0; e < STORE_DEPTH; e++) begin : g_store
    logic store_clk;

    ouzel_clock_gate u_gate_store (
      .clk     (clk),
      .enable  (push & out_write_select[e]),
      .scan_en (scan_en),
      .gclk    (store_clk)
    );

    logic [31:0] store_entry;

    always_ff @(posedge store_clk) begin
      store_entry <= {out_o_first, out_o_last, out_o_pixel};
    end

    assign store_word[e] = store_entry;
  end

  always_comb begin
    store_head = '0;
    for (int e = 0; e < STORE_DEPTH; e++) begin
      store_head[15:0]  = store_head[15:0] | (store_word[e][15:0] & {16{out_read_select[0][e]}});
      store_head[31:16] = store_head[31:16] | (store_word[e][31:16] & {16{out_read_select[1][e]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Stream register
  // ---------------------------------------------------------------------------
  logic [29:0] stream_pixel;
  logic        stream_last;
  logic        stream_first;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stream_valid <= 1'b0;
      stream_last  <= 1'b0;
      stream_first <= 1'b0;
    end else if (store_read) begin
      stream_valid <= 1'b1;
      stream_last  <= store_head[30];
      stream_first <= store_head[31];
    end else if (bypass) begin
      stream_valid <= 1'b1;
      stream_last  <= out_o_last;
      stream_first <= out_o_first;
    end else if (pop) begin
      stream_valid <= 1'b0;
    end
  end

  // the pixel is cleared by a reset copy of its own, which asserts with the
  // unit reset
  always_ff @(posedge clk) begin
    if (!rst_data_n)
      stream_pixel <= 30'd0;
    else if (store_read)
      stream_pixel <= store_head[29:0];
    else if (bypass)
      stream_pixel <= out_o_pixel;
  end

  assign pix_tdata  = {2'b00, stream_pixel};
  assign pix_tvalid = stream_valid & rst_sync_n;
  assign pix_tlast  = stream_last;
  assign pix_tuser  = stream_first;

endmodule
