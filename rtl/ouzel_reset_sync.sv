// ============================================================================
// ouzel_reset_sync.sv   Reset synchronizer, asynchronous assert
// ============================================================================

module ouzel_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic stage1_qn;

  // The only asynchronous flops of the design. Both stay out of the scan
  // chains because the kit has no scan flop with asynchronous set or reset.
  DFFASRHQNx1_ASAP7_75t_R u_reset_sync_s1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_reset_sync_s2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (rst_sync_n)
  );

endmodule
