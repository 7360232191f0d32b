// ============================================================================
// ouzel_passthru.sv   ISP to encoder bus, two register stages
// ============================================================================

module ouzel_passthru (
  input  logic         clk,
  input  logic [255:0] pt_in_data,
  input  logic [15:0]  pt_in_tag,
  input  logic         pt_in_valid,
  output logic [255:0] pt_out_data,
  output logic [15:0]  pt_out_tag,
  output logic         pt_out_valid
);

  // Stage one is placed at the west edge and stage two at the east edge.
  // Neither has a reset, because the source holds valid low during rst_n.
  logic [255:0] passthru_s1_data;
  logic [15:0]  passthru_s1_tag;
  logic         passthru_s1_valid;
  logic [255:0] passthru_s2_data;
  logic [15:0]  passthru_s2_tag;
  logic         passthru_s2_valid;

  always_ff @(posedge clk) begin
    passthru_s1_data  <= pt_in_data;
    passthru_s1_tag   <= pt_in_tag;
    passthru_s1_valid <= pt_in_valid;
  end

  always_ff @(posedge clk) begin
    passthru_s2_data  <= passthru_s1_data;
    passthru_s2_tag   <= passthru_s1_tag;
    passthru_s2_valid <= passthru_s1_valid;
  end

  assign pt_out_data  = passthru_s2_data;
  assign pt_out_tag   = passthru_s2_tag;
  assign pt_out_valid = passthru_s2_valid;

endmodule
