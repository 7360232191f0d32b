// ============================================================================
// back_tb.sv   Bilinear, blend and output stages testbench
// ============================================================================

`timescale 1ps/1ps

module back_tb;

  localparam int CLK_PERIOD = 889;
  localparam int MAX_PASSES = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_sync_n;

  always #(CLK_PERIOD / 2) clk = ~clk;

  ouzel_reset_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  logic [31:0] pass_p00   [MAX_PASSES];
  logic [31:0] pass_p10   [MAX_PASSES];
  logic [31:0] pass_p01   [MAX_PASSES];
  logic [31:0] pass_p11   [MAX_PASSES];
  logic [7:0]  pass_fx    [MAX_PASSES];
  logic [7:0]  pass_fy    [MAX_PASSES];
  logic [11:0] pass_w     [MAX_PASSES];
  logic [3:0]  pass_kind  [MAX_PASSES];
  logic [3:0]  pass_last  [MAX_PASSES];
  logic [3:0]  pass_first [MAX_PASSES];
  logic [31:0] exp_pixel  [MAX_PASSES];
  logic [3:0]  exp_last   [MAX_PASSES];
  logic [3:0]  exp_first  [MAX_PASSES];
  int          pass_count;
  int          pixel_count;
  int          stall_percent;
  int          ready_percent;
  int          bubble_percent;

  initial begin
    int    fd;
    int    n;
    string dir;
    if (!$value$plusargs("dir=%s", dir))
      dir = ".";
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 20;
    if (!$value$plusargs("ready=%d", ready_percent))
      ready_percent = 70;
    if (!$value$plusargs("bubble=%d", bubble_percent))
      bubble_percent = 25;
    pass_count = 0;
    fd = $fopen({dir, "/passes.hex"}, "r");
    if (fd == 0) begin
      $display("back_tb: FAIL, no passes.hex");
      $finish;
    end
    while (!$feof(fd)) begin
      n = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h\n", pass_p00[pass_count], pass_p10[pass_count],
                  pass_p01[pass_count], pass_p11[pass_count], pass_fx[pass_count], pass_fy[pass_count],
                  pass_w[pass_count], pass_kind[pass_count], pass_last[pass_count], pass_first[pass_count]);
      if (n == 10)
        pass_count++;
    end
    $fclose(fd);
    pixel_count = 0;
    fd = $fopen({dir, "/expect.hex"}, "r");
    if (fd == 0) begin
      $display("back_tb: FAIL, no expect.hex");
      $finish;
    end
    while (!$feof(fd)) begin
      n = $fscanf(fd, "%h %h %h\n", exp_pixel[pixel_count], exp_last[pixel_count], exp_first[pixel_count]);
      if (n == 3)
        pixel_count++;
    end
    $fclose(fd);
    if (pass_count == 0 || pixel_count == 0) begin
      $display("back_tb: FAIL, empty vectors");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Hold model: the back stages stop in the second held cycle
  // ---------------------------------------------------------------------------
  logic out_high;
  logic hold_next;
  logic hold_h = 1'b0;
  logic back_run = 1'b1;
  logic random_hold = 1'b0;

  assign hold_next = out_high | random_hold;

  always @(posedge clk) begin
    if (!rst_sync_n) begin
      hold_h   <= 1'b0;
      back_run <= 1'b1;
    end else begin
      hold_h   <= hold_next;
      back_run <= ~(hold_next & hold_h);
    end
  end

  // ---------------------------------------------------------------------------
  // D stage model: holds its pass while the back stages stand
  // ---------------------------------------------------------------------------
  logic        d_valid = 1'b0;
  logic [29:0] d_p00 = '0;
  logic [29:0] d_p10 = '0;
  logic [29:0] d_p01 = '0;
  logic [29:0] d_p11 = '0;
  logic [4:0]  d_fx = '0;
  logic [4:0]  d_fy = '0;
  logic [8:0]  d_w = '0;
  logic [1:0]  d_kind = '0;
  logic        d_last = 1'b0;
  logic        d_first = 1'b0;
  int          next_pass = 0;

  always @(posedge clk) begin
    random_hold <= ($urandom_range(99) < stall_percent);
    if (!rst_sync_n) begin
      d_valid <= 1'b0;
    end else if (back_run) begin
      // bubbles fall anywhere, also between the two passes of a seam pixel
      if (next_pass < pass_count && (bubble_percent == 0 || $urandom_range(99) >= bubble_percent)) begin
        d_valid        <= 1'b1;
        d_p00          <= pass_p00[next_pass][29:0];
        d_p10          <= pass_p10[next_pass][29:0];
        d_p01          <= pass_p01[next_pass][29:0];
        d_p11          <= pass_p11[next_pass][29:0];
        d_fx           <= pass_fx[next_pass][4:0];
        d_fy           <= pass_fy[next_pass][4:0];
        d_w            <= pass_w[next_pass][8:0];
        d_kind         <= pass_kind[next_pass][1:0];
        d_last         <= pass_last[next_pass][0];
        d_first        <= pass_first[next_pass][0];
        next_pass      <= next_pass + 1;
      end else begin
        d_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------
  logic             b2_valid;
  logic [29:0]      b2_pixel;
  logic [1:0]       b2_kind;
  logic             b2_last;
  logic             b2_first;
  logic [2:0][1:0][7:0] b2_row_select;
  logic [2:0][1:0]  b2_base_select;
  logic             s_valid;
  logic [2:0][17:0] s_sum;
  logic [2:0][17:0] s_carry;
  logic             s_last;
  logic             s_first;
  logic [31:0]      pix_tdata;
  logic             pix_tvalid;
  logic             pix_tready = 1'b0;
  logic             pix_tlast;
  logic             pix_tuser;
  logic             ev_pixel;

  ouzel_bilinear u_bilinear (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (1'b0),
    .run            ({2{back_run}}),
    .d_valid        (d_valid),
    .d_p00          (d_p00),
    .d_p10          (d_p10),
    .d_p01          (d_p01),
    .d_p11          (d_p11),
    .d_fx           (d_fx),
    .d_fy           (d_fy),
    .d_w            (d_w),
    .d_kind         (d_kind),
    .d_last         (d_last),
    .d_first        (d_first),
    .b2_valid       (b2_valid),
    .b2_pixel       (b2_pixel),
    .b2_kind        (b2_kind),
    .b2_last        (b2_last),
    .b2_first       (b2_first),
    .b2_row_select  (b2_row_select),
    .b2_base_select (b2_base_select)
  );

  ouzel_blend u_blend (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (1'b0),
    .run            (back_run),
    .b2_valid       (b2_valid),
    .b2_pixel       (b2_pixel),
    .b2_kind        (b2_kind),
    .b2_last        (b2_last),
    .b2_first       (b2_first),
    .b2_row_select  (b2_row_select),
    .b2_base_select (b2_base_select),
    .s_valid        (s_valid),
    .s_sum          (s_sum),
    .s_carry        (s_carry),
    .s_last         (s_last),
    .s_first        (s_first)
  );

  ouzel_out u_out (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .rst_data_n (rst_sync_n),
    .scan_en    (1'b0),
    .run        (back_run),
    .s_valid    (s_valid),
    .s_sum      (s_sum),
    .s_carry    (s_carry),
    .s_last     (s_last),
    .s_first    (s_first),
    .pix_tdata  (pix_tdata),
    .pix_tvalid (pix_tvalid),
    .pix_tready (pix_tready),
    .pix_tlast  (pix_tlast),
    .pix_tuser  (pix_tuser),
    .out_high   (out_high),
    .ev_pixel   (ev_pixel)
  );

  // ---------------------------------------------------------------------------
  // Stream sink and checks
  // ---------------------------------------------------------------------------
  int   errors = 0;
  int   received = 0;
  int   ev_count = 0;
  int   max_fill = 0;
  logic held_valid = 1'b0;
  logic [33:0] held_beat;

  always @(posedge clk) begin
    #1;
    pix_tready = ($urandom_range(99) < ready_percent);
  end

  always @(posedge clk) begin
    if (rst_sync_n) begin
      if (held_valid && (!pix_tvalid || {pix_tuser, pix_tlast, pix_tdata} !== held_beat)) begin
        errors++;
        $display("ERROR %0t: beat changed before it was taken", $time);
      end
      held_valid <= pix_tvalid & ~pix_tready;
      held_beat  <= {pix_tuser, pix_tlast, pix_tdata};
      if (pix_tvalid && pix_tready) begin
        if (received >= pixel_count) begin
          errors++;
          $display("ERROR %0t: extra beat 0x%08h", $time, pix_tdata);
        end else if (pix_tdata !== exp_pixel[received] || pix_tlast !== exp_last[received][0]
                     || pix_tuser !== exp_first[received][0]) begin
          errors++;
          $display("ERROR %0t: beat %0d = 0x%08h last %0d user %0d, expected 0x%08h last %0d user %0d",
                   $time, received, pix_tdata, pix_tlast, pix_tuser, exp_pixel[received],
                   exp_last[received][0], exp_first[received][0]);
        end
        received <= received + 1;
      end
      if (ev_pixel)
        ev_count <= ev_count + 1;
      if (u_out.store_write && u_out.store_count == 4'(u_out.STORE_DEPTH) && !u_out.store_read) begin
        errors++;
        $display("ERROR %0t: output FIFO overflow", $time);
      end
      if (32'(u_out.store_count) > max_fill)
        max_fill <= 32'(u_out.store_count);
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    #(20000);
    rst_n = 1'b1;
    wait (received == pixel_count || $time > 64'd2_000_000_000);
    repeat (10) @(posedge clk);
    if (received != pixel_count) begin
      errors++;
      $display("ERROR: %0d of %0d beats received", received, pixel_count);
    end
    if (ev_count != received) begin
      errors++;
      $display("ERROR: ev_pixel counted %0d beats, %0d taken", ev_count, received);
    end
    if (errors == 0)
      $display("back_tb: PASS, %0d passes, %0d beats, FIFO peak %0d", pass_count, received, max_fill);
    else
      $display("back_tb: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
