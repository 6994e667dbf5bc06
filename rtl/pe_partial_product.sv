// ============================================================================
// pe_partial_product.sv : 16x16 signed multiply, split in two halves
// ============================================================================

module pe_partial_product (
  input  logic signed [15:0] factor_x,
  input  logic signed [15:0] factor_y,
  output logic signed [23:0] product_low,
  output logic signed [23:0] product_high
);

  // The low byte of factor_y is unsigned and the high byte carries the sign.
  // Both products fit 24 bits, and product_high is weighted by 256.
  assign product_low  = factor_x * $signed({1'b0, factor_y[7:0]});
  assign product_high = factor_x * $signed(factor_y[15:8]);

endmodule
