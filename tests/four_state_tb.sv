// ============================================================================
// four_state_tb.sv   Control outputs known after reset, four-state
// ============================================================================

`timescale 1ps/1ps

module four_state_tb;

  localparam int CLK_PERIOD = 889;
  localparam int APB_PERIOD = 5000;
  localparam int RESET_LEN  = 15000;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #1700;
    forever begin
      apb_clk = ~apb_clk;
      #(APB_PERIOD / 2);
    end
  end

  // ---------------------------------------------------------------------------
  // Device with idle inputs
  // ---------------------------------------------------------------------------
  logic [255:0] pt_out_data;
  logic [15:0]  pt_out_tag;
  logic         pt_out_valid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_rready;
  logic         desc_ready;
  logic [31:0]  pix_tdata;
  logic         pix_tvalid;
  logic         pix_tlast;
  logic         pix_tuser;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  ouzel_stch dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .pt_in_data    (256'd0),
    .pt_in_tag     (16'd0),
    .pt_in_valid   (1'b0),
    .pt_out_data   (pt_out_data),
    .pt_out_tag    (pt_out_tag),
    .pt_out_valid  (pt_out_valid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b0),
    .m_axi_rdata   (128'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .desc_data     (160'd0),
    .desc_valid    (1'b0),
    .desc_ready    (desc_ready),
    .pix_tdata     (pix_tdata),
    .pix_tvalid    (pix_tvalid),
    .pix_tready    (1'b1),
    .pix_tlast     (pix_tlast),
    .pix_tuser     (pix_tuser),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_pstrb     (4'd0),
    .apb_pprot     (3'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Check
  // ---------------------------------------------------------------------------
  logic [7:0] control;
  bit         checking = 1'b0;
  int         errors = 0;
  int         samples = 0;

  assign control = {desc_ready, m_axi_arvalid, m_axi_rready, pix_tvalid,
                    pix_tlast, pix_tuser, apb_pready, apb_pslverr};

  task automatic sample(input string where);
    samples++;
    if (^control === 1'bx) begin
      errors++;
      if (errors <= 10)
        $display("ERROR %0t (%s): desc_ready %b m_axi_arvalid %b m_axi_rready %b pix_tvalid %b pix_tlast %b pix_tuser %b apb_pready %b apb_pslverr %b",
                 $time, where, desc_ready, m_axi_arvalid, m_axi_rready, pix_tvalid,
                 pix_tlast, pix_tuser, apb_pready, apb_pslverr);
    end
  endtask

  always @(posedge clk) begin
    #1;
    if (checking)
      sample("clk");
  end

  always @(posedge apb_clk) begin
    #1;
    if (checking)
      sample("apb_clk");
  end

  // ---------------------------------------------------------------------------
  // Sequence: both resets at their minimum length, then each alone
  // ---------------------------------------------------------------------------
  initial begin
    #(RESET_LEN);
    checking = 1'b1;
    sample("end of reset");
    rst_n     = 1'b1;
    apb_rst_n = 1'b1;
    #200000;

    rst_n = 1'b0;
    #(RESET_LEN);
    rst_n = 1'b1;
    #100000;

    apb_rst_n = 1'b0;
    #(RESET_LEN);
    apb_rst_n = 1'b1;
    #100000;

    if (errors == 0 && samples > 100)
      $display("four_state: PASS, %0d samples", samples);
    else
      $display("four_state: FAIL, %0d unknown of %0d samples", errors, samples);
    $finish;
  end

endmodule
