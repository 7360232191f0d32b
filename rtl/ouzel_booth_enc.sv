// ============================================================================
// ouzel_booth_enc.sv   Radix-4 Booth digit encoder
// ============================================================================

// An unsigned multiplier is passed zero-extended to an even width. With
// invert set every digit is negated, so the rows sum to minus the product.
module ouzel_booth_enc #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]   multiplier,
  input  logic               invert,
  output logic [WIDTH/2-1:0] neg,
  output logic [WIDTH/2-1:0] one,
  output logic [WIDTH/2-1:0] two
);

  localparam int DIGITS = WIDTH / 2;

  logic [WIDTH:0] bits;

  assign bits = {multiplier, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : digit
    logic low;
    logic mid;
    logic high;

    assign low    = bits[2*i];
    assign mid    = bits[2*i+1];
    assign high   = bits[2*i+2];
    assign one[i] = mid ^ low;
    assign two[i] = (high & ~mid & ~low) | (~high & mid & low);
    assign neg[i] = high ^ invert;
  end

endmodule
