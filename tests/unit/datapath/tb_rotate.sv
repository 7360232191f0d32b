// ============================================================================
// tb_rotate.sv   Unit testbench of the rotation stages
// ============================================================================

// Events from +stim are descriptor loads (bit 159 set) or pixels. Pixels go
// in with random bubbles and random holds, and every result is written out.
module tb_rotate;

  logic         clk = 1'b0;
  logic         rst_sync_n = 1'b0;
  logic [1:0]   run = 2'b11;
  logic         issue_pop = 1'b0;
  logic         issue_load_parity = 1'b0;
  logic [143:0] desc_head_vectors = '0;
  logic         sine_i3_valid = 1'b0;
  logic [14:0]  sine_l = '0;
  logic         sine_i3_sin_neg = 1'b0;
  logic [14:0]  cosine_l = '0;
  logic         sine_i3_cos_neg = 1'b0;
  logic [14:0]  sine_i3_parity = '0;
  logic         sine_i3_last = 1'b0;
  logic         sine_i3_first = 1'b0;

  // the sine unit hands on one copy per vector component
  logic [2:0][14:0] sine_i3_sin;
  logic [2:0][14:0] sine_i3_cos;

  assign sine_i3_sin = {3{sine_l}};
  assign sine_i3_cos = {3{cosine_l}};

  logic         rotate_r2_valid;
  logic [15:0]  rotate_r2_vx;
  logic [15:0]  rotate_r2_vy;
  logic [15:0]  rotate_r2_vz;
  logic         rotate_r2_last;
  logic         rotate_r2_first;

  ouzel_rotate dut (.*, .scan_en (1'b0));

  always #5 clk = ~clk;

  logic [159:0] stimulus [0:65535];
  int           count;
  int           pixels;
  int           next;
  int           written;
  int           out_file;
  logic         advanced;
  string        stim_name;
  string        out_name;

  initial begin
    if (!$value$plusargs("stim=%s", stim_name) || !$value$plusargs("out=%s", out_name) ||
        !$value$plusargs("count=%d", count) || !$value$plusargs("pixels=%d", pixels)) begin
      $display("FAIL missing plusargs");
      $finish;
    end
    $readmemh(stim_name, stimulus);
    out_file = $fopen(out_name, "w");
    next     = 0;
    written  = 0;
    advanced = 1'b0;
    repeat (3) @(negedge clk);
    rst_sync_n = 1'b1;
    while (written < pixels) begin
      @(negedge clk);
      if (advanced && rotate_r2_valid) begin
        $fwrite(out_file, "%04x %04x %04x %0d %0d\n", rotate_r2_vx, rotate_r2_vy, rotate_r2_vz,
                rotate_r2_last, rotate_r2_first);
        written++;
      end
      run           = ($urandom_range(99) < 80) ? 2'b11 : 2'b00;
      advanced      = run[0];
      issue_pop     = 1'b0;
      sine_i3_valid = 1'b0;
      if (run[0] && next < count && $urandom_range(99) < 85) begin
        if (stimulus[next][159]) begin
          issue_pop         = 1'b1;
          issue_load_parity = stimulus[next][158];
          desc_head_vectors = stimulus[next][143:0];
        end else begin
          sine_i3_valid   = 1'b1;
          sine_i3_parity  = {15{stimulus[next][158]}};
          sine_l          = stimulus[next][14:0];
          sine_i3_sin_neg = stimulus[next][15];
          cosine_l        = stimulus[next][30:16];
          sine_i3_cos_neg = stimulus[next][31];
          sine_i3_last    = stimulus[next][32];
          sine_i3_first   = stimulus[next][33];
        end
        next++;
      end
    end
    $fclose(out_file);
    $display("DONE %0d items", written);
    $finish;
  end

endmodule
