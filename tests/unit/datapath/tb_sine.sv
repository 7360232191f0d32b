// ============================================================================
// tb_sine.sv   Unit testbench of the sine stages
// ============================================================================

// Phases from +stim go in with random bubbles and random holds. Every item
// that reaches I3 is written to +out for the checker.
module tb_sine;

  logic        clk = 1'b0;
  logic        rst_sync_n = 1'b0;
  logic [1:0]  run = 2'b11;
  logic        issue_i1_valid = 1'b0;
  logic [23:0] phase = '0;
  logic [23:0] mirror;
  logic [2:0]  tags = '0;

  logic             sine_i3_valid;
  logic [2:0][14:0] sine_i3_sin;
  logic             sine_i3_sin_neg;
  logic [2:0][14:0] sine_i3_cos;
  logic             sine_i3_cos_neg;
  logic [14:0]      sine_i3_parity;
  logic             sine_i3_last;
  logic             sine_i3_first;

  assign mirror = 24'd0 - phase;

  ouzel_sine dut (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (1'b0),
    .run               (run),
    .issue_i1_valid    (issue_i1_valid),
    .issue_i1_phase    (phase[23:6]),
    .issue_i1_mirror   (mirror[21:6]),
    .issue_i1_zero     (phase[21:0] == 22'd0),
    .issue_i1_quadrant ({4{phase[22]}}),
    .issue_i1_parity   (tags[0]),
    .issue_i1_last     (tags[1]),
    .issue_i1_first    (tags[2]),
    .sine_i3_valid     (sine_i3_valid),
    .sine_i3_sin       (sine_i3_sin),
    .sine_i3_sin_neg   (sine_i3_sin_neg),
    .sine_i3_cos       (sine_i3_cos),
    .sine_i3_cos_neg   (sine_i3_cos_neg),
    .sine_i3_parity    (sine_i3_parity),
    .sine_i3_last      (sine_i3_last),
    .sine_i3_first     (sine_i3_first)
  );

  always #5 clk = ~clk;

  logic [31:0] stimulus [0:65535];
  int          count;
  int          next;
  int          written;
  int          out_file;
  logic        advanced;
  string       stim_name;
  string       out_name;

  initial begin
    if (!$value$plusargs("stim=%s", stim_name) || !$value$plusargs("out=%s", out_name) ||
        !$value$plusargs("count=%d", count)) begin
      $display("FAIL missing +stim, +out or +count");
      $finish;
    end
    $readmemh(stim_name, stimulus);
    out_file = $fopen(out_name, "w");
    next     = 0;
    written  = 0;
    advanced = 1'b0;
    repeat (3) @(negedge clk);
    rst_sync_n = 1'b1;
    while (written < count) begin
      @(negedge clk);
      if (advanced && sine_i3_valid) begin
        if (sine_i3_sin[1] !== sine_i3_sin[0] || sine_i3_sin[2] !== sine_i3_sin[0] ||
            sine_i3_cos[1] !== sine_i3_cos[0] || sine_i3_cos[2] !== sine_i3_cos[0])
          $display("FAIL item %0d: the component copies differ", written);
        $fwrite(out_file, "%0d %0d %0d %0d %0d %0d %04x\n", sine_i3_sin_neg, sine_i3_sin[0],
                sine_i3_cos_neg, sine_i3_cos[0], sine_i3_last, sine_i3_first, sine_i3_parity);
        written++;
      end
      run      = ($urandom_range(99) < 80) ? 2'b11 : 2'b00;
      advanced = run[0];
      if (run[0]) begin
        issue_i1_valid = (next < count) && ($urandom_range(99) < 85);
        if (issue_i1_valid) begin
          phase = stimulus[next][23:0];
          tags  = stimulus[next][26:24];
          next++;
        end
      end
    end
    $fclose(out_file);
    $display("DONE %0d items", written);
    $finish;
  end

endmodule
