// ============================================================================
// shift_tb.sv   Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns / 1ps

module shift_tb;

  localparam int    CHAINS     = 8;
  localparam int    MAX_CYCLES = 20000;
  localparam int    MARGIN     = 96;
  localparam real   PERIOD     = 10.0;

  logic              clk;
  logic              apb_clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // shift mode: resets released, every other input left open
  ouzel_stch dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .apb_clk   (apb_clk),
    .apb_rst_n (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int          length   [CHAINS];
  int          errors   [CHAINS];
  int          compared [CHAINS];
  logic        stream   [CHAINS][MAX_CYCLES];
  logic [31:0] seed     [CHAINS];
  int          cycles;
  int          value;
  int          passed;
  int          failed;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  initial begin
    clk     = 1'b0;
    apb_clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;

    // chain lengths from the stitch report
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FAIL: no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] < 1) begin
        $display("FAIL: chain %0d has length %0d", chain, length[chain]);
        $finish;
      end
      cycles = (length[chain] + MARGIN > cycles) ? length[chain] + MARGIN : cycles;
      errors[chain]   = 0;
      compared[chain] = 0;
      seed[chain]     = 32'h1234_5677 + 32'h9e37_79b9 * chain;
    end
    if (cycles > MAX_CYCLES) begin
      $display("FAIL: %0d shift cycles exceed the bench limit of %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // shift: new scan_in, rising edge at half period, sample before the next
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seed[chain]          = xorshift(seed[chain]);
        stream[chain][cycle] = seed[chain][16];
        scan_in[chain]       = seed[chain][16];
      end
      #(PERIOD / 2);
      clk     = 1'b1;
      apb_clk = 1'b1;
      #(PERIOD * 0.4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        check(chain, cycle);
      end
      #(PERIOD * 0.1);
      clk     = 1'b0;
      apb_clk = 1'b0;
    end

    // verdict
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && compared[chain] >= MARGIN) begin
        $display("PASS chain %0d: %0d flops, %0d bits arrived %0s after exactly %0d shifts",
                 chain, length[chain], compared[chain],
                 length[chain] % 2 ? "inverted" : "true", length[chain]);
        passed++;
      end else begin
        $display("FAIL chain %0d: %0d errors in %0d bits for length %0d",
                 chain, errors[chain], compared[chain], length[chain]);
        failed++;
      end
    end
    $display("shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // After rising edge k, scan_out holds the bit shifted in at edge k - L + 1,
  // inverted once a flop. Before that it must still be unknown, which proves
  // that no shorter path exists.
  task automatic check(input int chain, input int cycle);
    logic expected;
    int   source;
    source = cycle - length[chain] + 1;
    if (source < 0) begin
      if (scan_out[chain] !== 1'bx) begin
        if (errors[chain] < 4) begin
          $display("chain %0d: scan_out is %b after %0d shifts, before the chain is full",
                   chain, scan_out[chain], cycle + 1);
        end
        errors[chain]++;
      end
    end else begin
      expected = stream[chain][source] ^ (length[chain] % 2);
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        if (errors[chain] < 4) begin
          $display("chain %0d: scan_out is %b after %0d shifts, expected %b",
                   chain, scan_out[chain], cycle + 1, expected);
        end
        errors[chain]++;
      end
    end
  endtask

endmodule
