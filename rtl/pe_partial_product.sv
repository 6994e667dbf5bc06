// ============================================================================
// pe_partial_product.sv : 16x16 signed multiply in carry-save form
// ============================================================================

module pe_partial_product (
  input  logic [15:0] factor_x,
  input  logic [15:0] factor_y,
  output logic [31:0] product_sum,
  output logic [31:0] product_carry
);

  localparam int ROWS   = 16;
  localparam int LEVELS = 6;

  function automatic int rows_at(input int level);
    int rows;
    rows = ROWS;
    for (int l = 0; l < level; l++) begin
      rows = (rows / 3) * 2 + rows % 3;
    end
    return rows;
  endfunction

  // The product leaves as a sum and carry pair, and the execute stage adds
  // it with acc in its own adder. This keeps a carry-propagate adder out of
  // stage 1. Both words are correct modulo 2^32 only.
  logic [31:0] multiplicand;

  assign multiplicand = {{16{factor_x[15]}}, factor_x};

  // Partial products. The sign bit of factor_y weighs -2^15, so its row is
  // inverted and the +1 goes into the free low bit of row 1.
  logic [LEVELS:0][ROWS-1:0][31:0] row;

  for (genvar j = 0; j < ROWS; j++) begin : g_row
    if (j == ROWS - 1) begin : g_sign
      assign row[0][j] = factor_y[j] ? ~(multiplicand << j) : '0;
    end else if (j == 1) begin : g_correction
      assign row[0][j] = (factor_y[j] ? (multiplicand << j) : '0) | 32'(factor_y[ROWS - 1]);
    end else begin : g_plain
      assign row[0][j] = factor_y[j] ? (multiplicand << j) : '0;
    end
  end

  // Carry-save reduction, three rows into two at each level
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int INPUTS = rows_at(l);
    localparam int GROUPS = INPUTS / 3;
    localparam int REST   = INPUTS % 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [31:0] x;
      logic [31:0] y;
      logic [31:0] z;
      logic [31:0] majority;

      assign x        = row[l][3 * g];
      assign y        = row[l][3 * g + 1];
      assign z        = row[l][3 * g + 2];
      assign majority = (x & y) | (x & z) | (y & z);

      assign row[l + 1][2 * g]     = x ^ y ^ z;
      assign row[l + 1][2 * g + 1] = {majority[30:0], 1'b0};
    end

    for (genvar r = 0; r < REST; r++) begin : g_pass
      assign row[l + 1][2 * GROUPS + r] = row[l][3 * GROUPS + r];
    end

    for (genvar r = 2 * GROUPS + REST; r < ROWS; r++) begin : g_unused
      assign row[l + 1][r] = '0;
    end
  end

  assign product_sum   = row[LEVELS][0];
  assign product_carry = row[LEVELS][1];

endmodule
