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
  logic [32:0] save_sum;
  logic [32:0] save_carry;
  logic [32:0] sum;
  logic        a_less;

  // ADD, SUB, MIN, MAX and the product sum share one 33-bit adder. Multiply
  // ops arrive as the product's sum and carry words in operand_a and
  // operand_b. The sign of the 33-bit difference orders A and B for MIN and
  // MAX, and is meaningless for a product.
  assign base   = accumulate ? {acc[31], acc} : '0;
  assign augend = {operand_a[31], operand_a};
  assign addend = subtract ? ~{operand_b[31], operand_b} : {operand_b[31], operand_b};

  // Carry-save step, with the carry in of a subtraction in the free low bit
  assign save_sum   = base ^ augend ^ addend;
  assign save_carry = {(base[31:0] & augend[31:0]) | (base[31:0] & addend[31:0]) | (augend[31:0] & addend[31:0]), subtract};

  // The carry tree is written out as Kogge-Stone, because the inferred adder
  // was mapped with a long carry chain.
  logic [32:0] propagate;
  logic [32:0] group_generate;
  logic [32:0] group_propagate;

  assign propagate = save_sum ^ save_carry;

  always_comb begin
    group_generate  = save_sum & save_carry;
    group_propagate = propagate;
    for (int level = 0; level < 5; level++) begin
      for (int k = 32; k > 0; k--) begin
        if (k >= (1 << level)) begin
          group_generate[k]  = group_generate[k] | (group_propagate[k] & group_generate[k - (1 << level)]);
          group_propagate[k] = group_propagate[k] & group_propagate[k - (1 << level)];
        end
      end
    end
  end

  assign sum    = propagate ^ {group_generate[31:0], 1'b0};
  assign a_less = sum[32];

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
