// ============================================================================
// cgra_pkg.sv : shared sizes and field positions
// ============================================================================

package cgra_pkg;

  // Sizing
  localparam int INSTR_DEPTH    = 6;
  localparam int INSTR_W        = 40;
  localparam int PAYLOAD_TOKENS = (INSTR_W * INSTR_DEPTH + 31) / 32;
  localparam int SLOT_W         = $clog2(INSTR_DEPTH);

  // Flit
  localparam int FLIT_W   = 36;
  localparam int DATA_W   = 32;
  localparam int TAG_LSB  = 32;
  localparam int CFG_BIT  = 34;
  localparam int LAST_BIT = 35;

  // Crossbar ports
  localparam int PORTS     = 8;
  localparam int NEIGHBORS = 4;
  localparam int PES       = 4;
  localparam int DIR_NORTH = 0;
  localparam int DIR_EAST  = 1;
  localparam int DIR_SOUTH = 2;
  localparam int DIR_WEST  = 3;

  // Link
  localparam int BUFFER_DEPTH = 5;
  localparam int CREDITS      = 5;

  // Instruction fields
  localparam int OP_LSB    = 36;
  localparam int SRC_A_LSB = 33;
  localparam int SRC_B_LSB = 30;
  localparam int TOK_A_BIT = 29;
  localparam int TOK_B_BIT = 28;
  localparam int WRAP_BIT  = 27;
  localparam int EMIT_BIT  = 26;
  localparam int ROUTE_LSB = 18;
  localparam int IMM_LSB   = 0;

  // Operations
  localparam logic [3:0] OP_NOP  = 4'd0;
  localparam logic [3:0] OP_ADD  = 4'd1;
  localparam logic [3:0] OP_SUB  = 4'd2;
  localparam logic [3:0] OP_AND  = 4'd3;
  localparam logic [3:0] OP_OR   = 4'd4;
  localparam logic [3:0] OP_XOR  = 4'd5;
  localparam logic [3:0] OP_SHL  = 4'd6;
  localparam logic [3:0] OP_SHR  = 4'd7;
  localparam logic [3:0] OP_MIN  = 4'd8;
  localparam logic [3:0] OP_MAX  = 4'd9;
  localparam logic [3:0] OP_MUL  = 4'd10;
  localparam logic [3:0] OP_MAC  = 4'd11;
  localparam logic [3:0] OP_MULS = 4'd12;
  localparam logic [3:0] OP_MACS = 4'd13;
  localparam logic [3:0] OP_PASS = 4'd14;

  // Configuration header fields
  localparam int HDR_COLUMN_BIT = 0;
  localparam int HDR_TARGET_LSB = 1;
  localparam int HDR_EPOCH_LSB  = 4;
  localparam int HDR_EXPECT_LSB = 6;
  localparam logic [2:0] TARGET_SWITCH = 3'd4;

endpackage
