// ============================================================================
// ouzel_cache_merge.sv   Merge of the two lens windows
// ============================================================================

module ouzel_cache_merge (
  // lens 0 and lens 1 windows, zero without a pass
  input  logic [1:0]       c_valid,
  input  logic [1:0][29:0] c_p00,
  input  logic [1:0][29:0] c_p10,
  input  logic [1:0][29:0] c_p01,
  input  logic [1:0][29:0] c_p11,
  input  logic [1:0][4:0]  c_fx,
  input  logic [1:0][4:0]  c_fy,
  input  logic [1:0][8:0]  c_w,
  input  logic [1:0][1:0]  c_kind,
  input  logic [1:0]       c_last,
  input  logic [1:0]       c_first,

  // to bilinear
  output logic             d_valid,
  output logic [29:0]      d_p00,
  output logic [29:0]      d_p10,
  output logic [29:0]      d_p01,
  output logic [29:0]      d_p11,
  output logic [4:0]       d_fx,
  output logic [4:0]       d_fy,
  output logic [8:0]       d_w,
  output logic [1:0]       d_kind,
  output logic             d_last,
  output logic             d_first
);

  assign d_valid = c_valid[0] | c_valid[1];
  assign d_p00   = c_p00[0] | c_p00[1];
  assign d_p10   = c_p10[0] | c_p10[1];
  assign d_p01   = c_p01[0] | c_p01[1];
  assign d_p11   = c_p11[0] | c_p11[1];
  assign d_fx    = c_fx[0] | c_fx[1];
  assign d_fy    = c_fy[0] | c_fy[1];
  assign d_w     = c_w[0] | c_w[1];
  assign d_kind  = c_kind[0] | c_kind[1];
  assign d_last  = c_last[0] | c_last[1];
  assign d_first = c_first[0] | c_first[1];

endmodule
