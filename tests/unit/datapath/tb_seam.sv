// ============================================================================
// tb_seam.sv   Unit testbench of the seam stages
// ============================================================================

// The table is written and read back through the table port, then vectors
// from +stim go in with random bubbles and random holds. Holds land on every
// stage offset, so a seam word captured late would show in the weight.
module tb_seam;

  logic        clk = 1'b0;
  logic        rst_sync_n = 1'b0;
  logic [2:0]  run = 3'b111;
  logic        rotate_r2_valid = 1'b0;
  logic [15:0] rotate_r2_vx = '0;
  logic [15:0] rotate_r2_vy = '0;
  logic [15:0] rotate_r2_vz = '0;
  logic        rotate_r2_last = 1'b0;
  logic        rotate_r2_first = 1'b0;
  logic        tbl_access = 1'b0;
  logic        tbl_write = 1'b0;
  logic [7:0]  tbl_addr = '0;
  logic [31:0] tbl_wdata = '0;
  logic [31:0] tbl_rdata;

  logic        seam_w3_valid;
  logic [15:0] seam_w3_vx;
  logic [15:0] seam_w3_vy;
  logic [15:0] seam_w3_vz;
  logic        seam_w3_last;
  logic        seam_w3_first;
  logic [8:0]  seam_weight;
  logic        seam_lens0_only;
  logic        seam_lens1_only;

  ouzel_seam dut (.*, .scan_en (1'b0));

  always #5 clk = ~clk;

  logic [31:0] table_word [0:255];
  logic [63:0] stimulus [0:65535];
  int          count;
  int          next;
  int          written;
  int          out_file;
  int          errors;
  logic        advanced;
  string       table_name;
  string       stim_name;
  string       out_name;

  initial begin
    if (!$value$plusargs("table=%s", table_name) || !$value$plusargs("stim=%s", stim_name) ||
        !$value$plusargs("out=%s", out_name) || !$value$plusargs("count=%d", count)) begin
      $display("FAIL missing plusargs");
      $finish;
    end
    $readmemh(table_name, table_word);
    $readmemh(stim_name, stimulus);
    out_file = $fopen(out_name, "w");
    errors   = 0;
    repeat (3) @(negedge clk);
    rst_sync_n = 1'b1;

    // table writes, then reads checked in the cycle after each access
    for (int bin = 0; bin < 256; bin++) begin
      @(negedge clk);
      tbl_access = 1'b1;
      tbl_write  = 1'b1;
      tbl_addr   = 8'(bin);
      tbl_wdata  = table_word[bin];
    end
    for (int bin = 0; bin < 256; bin++) begin
      @(negedge clk);
      tbl_access = 1'b1;
      tbl_write  = 1'b0;
      tbl_addr   = 8'(bin);
      @(negedge clk);
      tbl_access = 1'b0;
      if (tbl_rdata !== table_word[bin]) begin
        $display("FAIL table read of bin %0d: %08x, expected %08x", bin, tbl_rdata, table_word[bin]);
        errors++;
      end
    end

    next     = 0;
    written  = 0;
    advanced = 1'b0;
    while (written < count) begin
      @(negedge clk);
      if (advanced && seam_w3_valid) begin
        $fwrite(out_file, "%04x %04x %04x %0d %0d %0d %0d %0d\n", seam_w3_vx, seam_w3_vy, seam_w3_vz,
                seam_weight, seam_lens0_only, seam_lens1_only, seam_w3_last, seam_w3_first);
        written++;
      end
      run             = ($urandom_range(99) < 75) ? 3'b111 : 3'b000;
      advanced        = run[0];
      rotate_r2_valid = 1'b0;
      if (run[0] && next < count && $urandom_range(99) < 85) begin
        rotate_r2_valid = 1'b1;
        rotate_r2_vx    = stimulus[next][15:0];
        rotate_r2_vy    = stimulus[next][31:16];
        rotate_r2_vz    = stimulus[next][47:32];
        rotate_r2_last  = stimulus[next][48];
        rotate_r2_first = stimulus[next][49];
        next++;
      end
    end
    $fclose(out_file);
    if (errors == 0)
      $display("DONE %0d items", written);
    $finish;
  end

endmodule
