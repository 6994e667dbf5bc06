// ============================================================================
// pe_alu.sv : execute stage arithmetic and accumulate
// ============================================================================

module pe_alu
  import cgra_pkg::*;
(
  input  logic [3:0]  op,
  input  logic        subtract,
  input  logic        accumulate,
  input  logic [31:0] acc,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] result
);

  // Shared adder
  logic [32:0] base;
  logic [32:0] augend;
  logic [32:0] addend;
  logic [32:0] sum;
  logic        a_less;

  // ADD, SUB, MIN, MAX and the product sum share one 33-bit adder. Multiply
  // ops arrive as two partial products in operand_a and operand_b. The sign
  // of the 33-bit difference orders A and B for MIN and MAX.
  assign base       = accumulate ? {acc[31], acc} : '0;
  assign augend     = {operand_a[31], operand_a};
  assign addend     = subtract ? ~{operand_b[31], operand_b} : {operand_b[31], operand_b};
  assign sum        = base + augend + addend + {32'd0, subtract};
  assign a_less     = sum[32];

  // Shared shifter, SHR shifts the reversed operand left
  logic        shift_right;
  logic [31:0] a_reversed;
  logic [31:0] shift_in;
  logic [31:0] shifted;
  logic [31:0] shifted_reversed;
  logic [31:0] shift_out;

  for (genvar k = 0; k < 32; k++) begin : g_reverse
    assign a_reversed[k]       = operand_a[31-k];
    assign shifted_reversed[k] = shifted[31-k];
  end

  assign shift_right = op == OP_SHR;
  assign shift_in    = shift_right ? a_reversed : operand_a;
  assign shifted     = shift_in << operand_b[4:0];
  assign shift_out   = shift_right ? shifted_reversed : shifted;

  always_comb begin
    case (op)
      OP_AND:  result = operand_a & operand_b;
      OP_OR:   result = operand_a | operand_b;
      OP_XOR:  result = operand_a ^ operand_b;
      OP_SHL:  result = shift_out;
      OP_SHR:  result = shift_out;
      OP_MIN:  result = a_less ? operand_a : operand_b;
      OP_MAX:  result = a_less ? operand_b : operand_a;
      OP_PASS: result = operand_a;
      default: result = sum[31:0];
    endcase
  end

endmodule
