// ============================================================================
// regs_tb.sv   Register block testbench, both clocks and resets
// ============================================================================

`timescale 1ps/1ps

module regs_tb;

  import ouzel_pkg::*;

  localparam int N          = 5;
  localparam int CLK_PERIOD = 889;
  localparam int APB_PERIOD = 5000;
  localparam int RESET_LEN  = 15000;
  localparam int TIMEOUT    = 60;

  // ---------------------------------------------------------------------------
  // Clocks with a random start phase
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  int   clk_phase;
  int   apb_phase;

  initial begin
    clk_phase = $urandom_range(CLK_PERIOD - 1);
    apb_phase = $urandom_range(APB_PERIOD - 1);
    #(clk_phase);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
      #(CLK_PERIOD - CLK_PERIOD / 2);
    end
  end

  initial begin
    #(apb_phase);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD / 2);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2);
    end
  end

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------
  logic                    rst_n = 1'b0;
  logic                    apb_rst_n = 1'b0;
  logic                    rst_sync_n;
  logic                    apb_rst_sync_n;
  logic                    psel = 1'b0;
  logic                    penable = 1'b0;
  logic                    pwrite = 1'b0;
  logic [11:0]             paddr = '0;
  logic [31:0]             pwdata = '0;
  logic [3:0]              pstrb = '0;
  logic [31:0]             prdata;
  logic                    pready;
  logic                    pslverr;
  logic [8:0]              cfg_out_strips;
  logic [11:0]             cfg_out_rows;
  logic [23:0]             cfg_phase_origin;
  logic [23:0]             cfg_phase_step;
  logic [8:0]              cfg_tiles_x;
  logic [8:0]              cfg_tiles_y;
  logic [1:0][39:8]        cfg_lens_base;
  logic [1:0][16:0]        cfg_centre_x;
  logic [1:0][16:0]        cfg_centre_y;
  logic [1:0][N-1:0][19:0] cfg_coef;
  logic                    frame_start;
  logic                    frame_busy;
  logic                    ev_pixel = 1'b0;
  logic                    ev_demand_miss = 1'b0;
  logic                    ev_prefetch = 1'b0;
  logic                    ev_tile_read = 1'b0;
  logic                    hold_active = 1'b0;
  logic                    ev_desc_drop = 1'b0;
  logic                    ev_axi_error = 1'b0;
  logic                    fill_idle = 1'b1;
  logic                    tbl_access;
  logic                    tbl_write;
  logic [7:0]              tbl_addr;
  logic [31:0]             tbl_wdata;
  logic [31:0]             tbl_rdata = '0;

  ouzel_reset_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  ouzel_reset_sync u_apb_rst_sync (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .rst_sync_n (apb_rst_sync_n)
  );

  ouzel_regs #(
    .N (N)
  ) dut (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .apb_clk          (apb_clk),
    .apb_rst_sync_n   (apb_rst_sync_n),
    .scan_en          (1'b0),
    .apb_psel         (psel),
    .apb_penable      (penable),
    .apb_pwrite       (pwrite),
    .apb_paddr        (paddr),
    .apb_pwdata       (pwdata),
    .apb_pstrb        (pstrb),
    .apb_prdata       (prdata),
    .apb_pready       (pready),
    .apb_pslverr      (pslverr),
    .cfg_out_strips   (cfg_out_strips),
    .cfg_out_rows     (cfg_out_rows),
    .cfg_phase_origin (cfg_phase_origin),
    .cfg_phase_step   (cfg_phase_step),
    .cfg_tiles_x      (cfg_tiles_x),
    .cfg_tiles_y      (cfg_tiles_y),
    .cfg_lens_base    (cfg_lens_base),
    .cfg_centre_x     (cfg_centre_x),
    .cfg_centre_y     (cfg_centre_y),
    .cfg_coef         (cfg_coef),
    .frame_start      (frame_start),
    .frame_busy       (frame_busy),
    .ev_pixel         (ev_pixel),
    .ev_demand_miss   (ev_demand_miss),
    .ev_prefetch      (ev_prefetch),
    .ev_tile_read     (ev_tile_read),
    .hold_active      (hold_active),
    .ev_desc_drop     (ev_desc_drop),
    .ev_axi_error     (ev_axi_error),
    .fill_idle        (fill_idle),
    .tbl_access       (tbl_access),
    .tbl_write        (tbl_write),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_rdata        (tbl_rdata)
  );

  // ---------------------------------------------------------------------------
  // Checks and bookkeeping
  // ---------------------------------------------------------------------------
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0t: %s", $time, what);
  endtask

  // core environment: seam table, pixel source, event counts
  logic [31:0] table_word [256];
  int          frame_starts = 0;
  int          pixels_sent = 0;
  int          misses_sent = 0;
  bit          pixels_on = 1'b1;
  int          pixels_target = 0;
  bit          late_pixel = 1'b0;
  time         busy_fall_time = 0;
  logic        frame_busy_q = 1'b0;

  always @(posedge clk) begin
    if (tbl_access) begin
      if (frame_busy)
        fail("table access while frame_busy");
      if (tbl_write)
        table_word[tbl_addr] <= tbl_wdata;
      tbl_rdata <= table_word[tbl_addr];
    end
    if (frame_start)
      frame_starts <= frame_starts + 1;
    frame_busy_q <= frame_busy;
    if (frame_busy_q & ~frame_busy)
      busy_fall_time <= $time;
  end

  // pixel and miss pulses while a frame runs
  always @(posedge clk) begin
    #1;
    ev_pixel       = 1'b0;
    ev_demand_miss = 1'b0;
    if (rst_sync_n & frame_busy & pixels_on & (pixels_sent < pixels_target) & ($urandom_range(3) != 0)) begin
      ev_pixel = 1'b1;
      pixels_sent++;
    end
    if (rst_sync_n & frame_busy & ($urandom_range(7) == 0)) begin
      ev_demand_miss = 1'b1;
      misses_sent++;
    end
  end

  // BUSY, as STATUS would read it, holds from the START write to the frame end
  bit watch_busy = 1'b0;
  bit frame_over = 1'b0;

  always @(posedge clk) begin
    if (frame_busy_q & ~frame_busy)
      frame_over <= 1'b1;
  end

  always @(posedge apb_clk) begin
    if (watch_busy && !frame_over && !dut.u_apb.busy)
      fail("BUSY low between the START write and the frame end");
  end

  // pready falls with the APB reset, at once
  always @(negedge apb_rst_n) begin
    #1;
    if (pready !== 1'b0)
      fail("pready high after apb_rst_n fell");
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------
  bit apb_abort = 1'b0;

  always @(negedge apb_rst_n)
    apb_abort = 1'b1;

  // One transfer. Signals change 1 ns after an edge and pready is looked at
  // 1 ns after an edge, which is the value the next edge samples.
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     input logic [3:0] strb, output logic [31:0] rdata, output bit err,
                     output bit done);
    int waits;
    done  = 1'b0;
    err   = 1'b0;
    rdata = '0;
    @(posedge apb_clk);
    #1000;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = wdata;
    pstrb   = strb;
    @(posedge apb_clk);
    #1000;
    penable = 1'b1;
    waits   = 0;
    while (!pready && !apb_abort && waits < TIMEOUT) begin
      @(posedge apb_clk);
      #1000;
      waits++;
    end
    if (pready && !apb_abort) begin
      rdata = prdata;
      err   = pslverr;
      done  = 1'b1;
      @(posedge apb_clk);
      #1000;
    end
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input bit expect_err);
    logic [31:0] rdata;
    bit          err;
    bit          done;
    apb(1'b1, addr, data, 4'hF, rdata, err, done);
    if (!done)
      fail($sformatf("write 0x%03h did not complete", addr));
    else if (err != expect_err)
      fail($sformatf("write 0x%03h pslverr %0d, expected %0d", addr, err, expect_err));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data, input bit expect_err);
    bit err;
    bit done;
    apb(1'b0, addr, '0, 4'h0, data, err, done);
    if (!done)
      fail($sformatf("read 0x%03h did not complete", addr));
    else if (err != expect_err)
      fail($sformatf("read 0x%03h pslverr %0d, expected %0d", addr, err, expect_err));
    else if (err && data != 0)
      fail($sformatf("refused read 0x%03h returned 0x%08h", addr, data));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] data;
    read_reg(addr, data, 1'b0);
    if (data !== value)
      fail($sformatf("read 0x%03h = 0x%08h, expected 0x%08h", addr, data, value));
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_reg(ADDR_STATUS, status, 1'b0);
      polls++;
    end while (status[1:0] != 2'b00 && polls < 2000);
    if (polls >= 2000)
      fail("STATUS never returned to idle");
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  task automatic reset_both();
    rst_n     = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_LEN + 5000);
    rst_n     = 1'b1;
    apb_rst_n = 1'b1;
    apb_abort = 1'b0;
    repeat (4) @(posedge apb_clk);
  endtask

  task automatic pulse_core_reset();
    rst_n = 1'b0;
    #(RESET_LEN);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset();
    apb_rst_n = 1'b0;
    #(RESET_LEN);
    apb_rst_n = 1'b1;
    @(posedge apb_clk);
    @(posedge apb_clk);
    apb_abort = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Configuration shared by the tests
  // ---------------------------------------------------------------------------
  logic [31:0] config_value [logic [11:0]];

  function automatic logic [31:0] field_mask(input logic [11:0] addr);
    case (addr)
      ADDR_OUT_STRIPS:     field_mask = 32'h0000_01FF;
      ADDR_OUT_ROWS:       field_mask = 32'h0000_0FFF;
      ADDR_PHASE_ORIGIN:   field_mask = 32'h00FF_FFFF;
      ADDR_PHASE_STEP:     field_mask = 32'h00FF_FFFF;
      ADDR_SRC_TILES:      field_mask = 32'h01FF_01FF;
      ADDR_LENS0_BASE_LO:  field_mask = 32'hFFFF_FF00;
      ADDR_LENS0_BASE_HI:  field_mask = 32'h0000_00FF;
      ADDR_LENS1_BASE_LO:  field_mask = 32'hFFFF_FF00;
      ADDR_LENS1_BASE_HI:  field_mask = 32'h0000_00FF;
      ADDR_LENS0_CENTRE_X: field_mask = 32'h0001_FFFF;
      ADDR_LENS0_CENTRE_Y: field_mask = 32'h0001_FFFF;
      ADDR_LENS1_CENTRE_X: field_mask = 32'h0001_FFFF;
      ADDR_LENS1_CENTRE_Y: field_mask = 32'h0001_FFFF;
      default:             field_mask = 32'h000F_FFFF;
    endcase
  endfunction

  function automatic void config_list(ref logic [11:0] list [$]);
    list = {};
    for (int a = ADDR_OUT_STRIPS; a <= ADDR_LENS1_CENTRE_Y; a += 4)
      list.push_back(12'(a));
    for (int k = 0; k < N; k++) begin
      list.push_back(ADDR_LENS0_COEF + 12'(4 * k));
      list.push_back(ADDR_LENS1_COEF + 12'(4 * k));
    end
  endfunction

  // sets the size, and the number of pixels the source will give
  task automatic small_frame(input int strips, input int rows);
    write_reg(ADDR_OUT_STRIPS, 32'(strips), 1'b0);
    write_reg(ADDR_OUT_ROWS, 32'(rows), 1'b0);
    pixels_sent   = 0;
    pixels_target = 16 * strips * rows;
  endtask

  // ---------------------------------------------------------------------------
  // Test: register map, strobes and refused accesses
  // ---------------------------------------------------------------------------
  task automatic test_map();
    logic [11:0] list [$];
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] expected;
    logic [3:0]  strb;
    logic [31:0] rd;
    bit          err;
    bit          done;

    $display("test_map");
    reset_both();
    expect_reg(ADDR_ID, ID_VALUE + N);
    expect_reg(ADDR_STATUS, 32'd0);
    expect_reg(ADDR_CONTROL, 32'd0);

    // every configuration register resets to 0, takes its fields and honours pstrb
    config_list(list);
    foreach (list[i])
      expect_reg(list[i], 32'd0);
    foreach (list[i]) begin
      value = $urandom();
      write_reg(list[i], value, 1'b0);
      config_value[list[i]] = value & field_mask(list[i]);
    end
    foreach (list[i])
      expect_reg(list[i], config_value[list[i]]);
    foreach (list[i]) begin
      value = $urandom();
      strb  = 4'($urandom());
      mask  = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
      apb(1'b1, list[i], value, strb, rd, err, done);
      if (!done || err)
        fail($sformatf("strobe write 0x%03h", list[i]));
      expected = ((config_value[list[i]] & ~mask) | (value & mask)) & field_mask(list[i]);
      config_value[list[i]] = expected;
      expect_reg(list[i], expected);
    end

    // refused: unmapped, unaligned, read-only, coefficient beyond N
    read_reg(12'h044, data, 1'b1);
    read_reg(12'h07C, data, 1'b1);
    read_reg(ADDR_LENS0_COEF + 12'(4 * N), data, 1'b1);
    read_reg(ADDR_LENS1_COEF + 12'(4 * N), data, 1'b1);
    read_reg(12'h0DC, data, 1'b1);
    read_reg(12'h100, data, 1'b1);
    read_reg(12'h3FC, data, 1'b1);
    read_reg(12'h800, data, 1'b1);
    read_reg(12'hFFC, data, 1'b1);
    read_reg(12'h012, data, 1'b1);
    write_reg(12'h044, 32'hFFFF_FFFF, 1'b1);
    write_reg(ADDR_ID, 32'hFFFF_FFFF, 1'b1);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    write_reg(ADDR_ERRORS, 32'hFFFF_FFFF, 1'b1);
    write_reg(ADDR_PIXEL_COUNT, 32'hFFFF_FFFF, 1'b1);
    write_reg(ADDR_DESC_DROPPED, 32'hFFFF_FFFF, 1'b1);
    write_reg(ADDR_OUT_STRIPS + 12'd1, 32'hFFFF_FFFF, 1'b1);
    expect_reg(ADDR_ID, ID_VALUE + N);
    expect_reg(ADDR_OUT_STRIPS, config_value[ADDR_OUT_STRIPS]);
    write_reg(ADDR_CONTROL, 32'd0, 1'b0);
    expect_reg(ADDR_STATUS, 32'd0);
    if (frame_starts != 0)
      fail("frame started without START");

    // core registers read through the handshake
    expect_reg(ADDR_ERRORS, 32'd0);
    for (int a = ADDR_PIXEL_COUNT; a <= ADDR_DESC_DROPPED; a += 4)
      expect_reg(12'(a), 32'd0);

    // seam table
    for (int b = 0; b < 256; b += 17) begin
      value = $urandom();
      write_reg(ADDR_SEAM_TABLE + 12'(4 * b), value, 1'b0);
      if (table_word[b] !== value)
        fail($sformatf("seam write bin %0d not in the table", b));
      expect_reg(ADDR_SEAM_TABLE + 12'(4 * b), value);
    end
    apb(1'b1, ADDR_SEAM_TABLE + 12'd8, 32'h1234_5678, 4'b0111, rd, err, done);
    if (!done || !err)
      fail("seam write with partial strobes accepted");
    if (table_word[2] === 32'h1234_5678)
      fail("refused seam write changed the table");
  endtask

  // ---------------------------------------------------------------------------
  // Test: frames, BUSY rule, counters, errors, shadow copy
  // ---------------------------------------------------------------------------
  task automatic test_frames(input int count);
    logic [31:0] data;
    logic [31:0] status;
    int          strips;
    int          rows;
    int          starts_before;
    int          misses_before;
    bit          seen_busy_drop;
    time         read_time;

    $display("test_frames");
    reset_both();
    for (int f = 0; f < count; f++) begin
      strips = $urandom_range(2, 1);
      rows   = $urandom_range(3, 1);
      small_frame(strips, rows);
      write_reg(ADDR_PHASE_STEP, 32'(f * 3 + 1), 1'b0);
      write_reg(ADDR_LENS1_COEF, 32'(f + 7), 1'b0);
      starts_before  = frame_starts;
      misses_before  = misses_sent;
      seen_busy_drop = 1'b0;
      busy_fall_time = 0;
      pixels_on      = 1'b0;
      frame_over     = 1'b0;
      write_reg(ADDR_CONTROL, 32'd1, 1'b0);
      watch_busy     = 1'b1;

      // refused while BUSY, with the pixel source stopped so the frame stays
      expect_reg(ADDR_STATUS, 32'd1);
      write_reg(ADDR_OUT_ROWS, 32'd9, 1'b1);
      write_reg(ADDR_CONTROL, 32'd1, 1'b1);
      write_reg(ADDR_CONTROL, 32'd0, 1'b1);
      read_reg(ADDR_SEAM_TABLE, data, 1'b1);
      write_reg(ADDR_SEAM_TABLE, 32'd0, 1'b1);
      expect_reg(ADDR_OUT_ROWS, 32'(rows));
      pixels_on = 1'b1;

      // BUSY holds from the write to the frame end
      do begin
        read_reg(ADDR_STATUS, status, 1'b0);
        read_time = $time;
        if (!status[0]) begin
          seen_busy_drop = 1'b1;
          if (frame_starts != starts_before + 1)
            fail("BUSY low before the frame started");
          else if (frame_busy || busy_fall_time == 0)
            fail("BUSY low while the frame runs");
        end else begin
          read_reg(ADDR_CYCLE_COUNT, data, 1'b0);
        end
      end while (!seen_busy_drop && read_time < 64'd100_000_000);
      watch_busy = 1'b0;

      if (frame_starts != starts_before + 1)
        fail($sformatf("frame %0d: %0d frame_start pulses", f, frame_starts - starts_before));
      if (cfg_out_strips != 9'(strips) || cfg_out_rows != 12'(rows) || cfg_phase_step != 24'(f * 3 + 1)
          || cfg_coef[1][0] != 20'(f + 7))
        fail("shadow copy differs from the registers");
      expect_reg(ADDR_PIXEL_COUNT, 32'(16 * strips * rows));
      if (pixels_sent != 16 * strips * rows)
        fail($sformatf("frame ended after %0d pixels, not %0d", pixels_sent, 16 * strips * rows));
      expect_reg(ADDR_DEMAND_MISSES, 32'(misses_sent - misses_before));
      read_reg(ADDR_CYCLE_COUNT, data, 1'b0);
      if (data < 32'(16 * strips * rows))
        fail($sformatf("CYCLE_COUNT %0d below the pixel count", data));
    end

    // sticky errors and the drop counter, cleared by START
    small_frame(1, 1);
    pixels_on = 1'b0;
    write_reg(ADDR_CONTROL, 32'd1, 1'b0);
    repeat (20) @(posedge clk);
    @(posedge clk);
    #1;
    ev_axi_error = 1'b1;
    ev_desc_drop = 1'b1;
    @(posedge clk);
    #1;
    ev_axi_error = 1'b0;
    ev_desc_drop = 1'b0;
    repeat (5) @(posedge clk);
    expect_reg(ADDR_ERRORS, 32'd3);
    expect_reg(ADDR_DESC_DROPPED, 32'd1);
    pixels_on = 1'b1;
    wait_idle();
    expect_reg(ADDR_ERRORS, 32'd3);
    small_frame(1, 1);
    write_reg(ADDR_CONTROL, 32'd1, 1'b0);
    wait_idle();
    expect_reg(ADDR_ERRORS, 32'd0);
    expect_reg(ADDR_DESC_DROPPED, 32'd0);
  endtask

  // ---------------------------------------------------------------------------
  // Test: core reset in each clk cycle of a START, a read and a seam write
  // ---------------------------------------------------------------------------
  task automatic test_core_reset(input int kind, input int offset);
    logic [31:0] data;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] rd;
    bit          err;
    bit          done;
    int          starts_at_reset;
    int          starts_at_release;

    reset_both();
    small_frame(1, 2);
    pixels_on = 1'b0;
    old_word  = table_word[5];
    new_word  = ~old_word ^ 32'(offset);

    fork
      begin
        case (kind)
          0: write_reg(ADDR_CONTROL, 32'd1, 1'b0);
          1: begin
            apb(1'b0, ADDR_ERRORS, '0, 4'h0, rd, err, done);
            if (!done)
              fail($sformatf("core reset at %0d: read never completed", offset));
            else if (!err && rd != 0)
              fail($sformatf("core reset at %0d: read returned 0x%08h", offset, rd));
          end
          default: begin
            apb(1'b1, ADDR_SEAM_TABLE + 12'd20, new_word, 4'hF, rd, err, done);
            if (!done)
              fail($sformatf("core reset at %0d: seam write never completed", offset));
          end
        endcase
      end
      begin
        @(posedge apb_clk);
        repeat (offset) @(posedge clk);
        #($urandom_range(CLK_PERIOD - 1));
        starts_at_reset = frame_starts;
        pulse_core_reset();
        starts_at_release = frame_starts;
      end
    join

    // nothing starts after the reset, BUSY and CORE_RESET clear
    wait_idle();
    repeat (200) @(posedge clk);
    if (frame_starts != starts_at_release)
      fail($sformatf("core reset at %0d: a start survived the reset", offset));
    if (starts_at_release > starts_at_reset + 1 || (kind != 0 && starts_at_release != starts_at_reset))
      fail($sformatf("core reset at %0d: %0d starts during the reset", offset, starts_at_release - starts_at_reset));
    expect_reg(ADDR_STATUS, 32'd0);
    if (kind == 2 && table_word[5] !== old_word && table_word[5] !== new_word)
      fail($sformatf("core reset at %0d: seam word 0x%08h", offset, table_word[5]));
    expect_reg(ADDR_SEAM_TABLE + 12'd20, table_word[5]);

    // the next START runs exactly one frame
    pixels_on     = 1'b1;
    pixels_sent   = 0;
    pixels_target = 32;
    starts_at_reset = frame_starts;
    write_reg(ADDR_CONTROL, 32'd1, 1'b0);
    wait_idle();
    if (frame_starts != starts_at_reset + 1)
      fail($sformatf("core reset at %0d: START after reset gave %0d frames", offset, frame_starts - starts_at_reset));
    read_reg(ADDR_PIXEL_COUNT, data, 1'b0);
    if (data != 32)
      fail($sformatf("core reset at %0d: next frame counted %0d pixels", offset, data));
  endtask

  // ---------------------------------------------------------------------------
  // Test: a core access issued during rst_n
  // ---------------------------------------------------------------------------
  task automatic test_read_in_reset(input int delay);
    logic [31:0] rd;
    bit          err;
    bit          done;

    reset_both();
    fork
      pulse_core_reset();
      begin
        #(delay);
        apb(1'b0, ADDR_PIXEL_COUNT, '0, 4'h0, rd, err, done);
        if (!done || !err)
          fail($sformatf("read at %0d ps into rst_n: done %0d pslverr %0d", delay, done, err));
      end
    join
    wait_idle();
    expect_reg(ADDR_PIXEL_COUNT, 32'd0);
  endtask

  // ---------------------------------------------------------------------------
  // Test: APB reset alone in each clk cycle of a START, a read, a seam write
  // ---------------------------------------------------------------------------
  task automatic test_apb_reset(input int kind, input int offset);
    logic [31:0] data;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] rd;
    bit          err;
    bit          done;
    int          starts_before;

    reset_both();
    small_frame(1, 2);
    old_word      = table_word[9];
    new_word      = old_word ^ 32'h5A5A_0000 ^ 32'(offset);
    starts_before = frame_starts;

    fork
      begin
        case (kind)
          0: apb(1'b1, ADDR_CONTROL, 32'd1, 4'hF, rd, err, done);
          1: apb(1'b0, ADDR_CYCLE_COUNT, '0, 4'h0, rd, err, done);
          default: apb(1'b1, ADDR_SEAM_TABLE + 12'd36, new_word, 4'hF, rd, err, done);
        endcase
      end
      begin
        @(posedge apb_clk);
        repeat (offset) @(posedge clk);
        #($urandom_range(CLK_PERIOD - 1));
        pulse_apb_reset();
      end
    join

    // an access in the first cycle after the reset
    expect_reg(ADDR_ID, ID_VALUE + N);
    expect_reg(ADDR_OUT_STRIPS, 32'd0);

    // the core drops its acknowledge, a start is never repeated
    repeat (100) @(posedge clk);
    if (dut.core_ack !== 1'b0 || dut.apb_req !== 1'b0)
      fail($sformatf("apb reset at %0d: handshake stuck, req %0d ack %0d", offset, dut.apb_req, dut.core_ack));
    wait_idle();
    if (frame_starts > starts_before + 1)
      fail($sformatf("apb reset at %0d: %0d starts", offset, frame_starts - starts_before));
    if (kind == 2 && table_word[9] !== old_word && table_word[9] !== new_word)
      fail($sformatf("apb reset at %0d: seam word 0x%08h", offset, table_word[9]));
    expect_reg(ADDR_SEAM_TABLE + 12'd36, table_word[9]);
    expect_reg(ADDR_STATUS, 32'd0);

    // a new START still runs one frame
    small_frame(1, 1);
    starts_before = frame_starts;
    write_reg(ADDR_CONTROL, 32'd1, 1'b0);
    wait_idle();
    if (frame_starts != starts_before + 1)
      fail($sformatf("apb reset at %0d: START after reset gave %0d frames", offset, frame_starts - starts_before));
    read_reg(ADDR_PIXEL_COUNT, data, 1'b0);
    if (data != 16)
      fail($sformatf("apb reset at %0d: next frame counted %0d pixels", offset, data));
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    for (int b = 0; b < 256; b++)
      table_word[b] = $urandom();

    test_map();
    test_frames(80);

    $display("test_core_reset");
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 40; offset++)
        test_core_reset(kind, offset);

    $display("test_read_in_reset");
    for (int delay = 0; delay < RESET_LEN - APB_PERIOD - 1000; delay += 700)
      test_read_in_reset(delay);

    $display("test_apb_reset");
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 40; offset++)
        test_apb_reset(kind, offset);

    if (errors == 0)
      $display("regs_tb: PASS (clk phase %0d ps, apb_clk phase %0d ps)", clk_phase, apb_phase);
    else
      $display("regs_tb: FAIL, %0d errors", errors);
    $finish;
  end

  // overall time limit
  initial begin
    #(64'd20_000_000_000);
    $display("regs_tb: FAIL, time limit");
    $finish;
  end

endmodule
