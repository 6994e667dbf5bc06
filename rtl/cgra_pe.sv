// ============================================================================
// cgra_pe.sv : processing element with ALU and multiply-accumulate
// ============================================================================

module cgra_pe
  import cgra_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  port_valid,
  input  logic [2:0]            port_src,
  input  logic                  port_end,
  input  logic [1:0]            port_tag,
  input  logic [31:0]           port_data,
  output logic [PORTS-1:0]      port_ready,
  output logic [PORTS-1:0]      port_ready_pair,
  output logic                  port_end_ready,

  output logic                  result_valid,
  output logic [FLIT_W-1:0]     result_flit,
  output logic [PORTS-1:0]      result_mask,
  input  logic                  result_pop,
  output logic [PORTS-1:0]      route_union,
  output logic [PORTS-1:0]      held_route,

  input  logic                  cfg_hold,
  input  logic [1:0]            cfg_tag,
  input  logic                  cfg_header,
  output logic                  cfg_drained,
  input  logic                  cfg_write,
  input  logic [SLOT_W-1:0]     cfg_slot,
  input  logic [INSTR_W-1:0]    cfg_data,
  input  logic                  cfg_commit,

  output logic [3:0]            live_tags
);

  localparam int RESULT_DEPTH = 4;
  localparam int RESULT_W     = 43;
  localparam int TOKEN_W      = 34;

  function automatic logic no_operation(input logic [3:0] op);
    return op == OP_NOP || op == 4'd15;
  endfunction

  function automatic logic multiply_op(input logic [3:0] op);
    return op == OP_MUL || op == OP_MAC || op == OP_MULS || op == OP_MACS;
  endfunction

  function automatic logic [SLOT_W-1:0] successor(input logic [SLOT_W-1:0] index, input logic wrap);
    if (wrap || index == SLOT_W'(INSTR_DEPTH - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  // ==========================================================================
  // Instruction slots
  // ==========================================================================

  logic [INSTR_DEPTH-1:0][INSTR_W-1:0] slot;
  logic [INSTR_DEPTH-1:0][PORTS-1:0]   slot_used;
  logic [INSTR_DEPTH-1:0][PORTS-1:0]   slot_route;
  logic [INSTR_DEPTH-1:0]              slot_free;

  // Reset opens every gate and the slots load cfg_data, which the
  // configuration unit holds at 0 in reset. This clears them without a
  // reset term on each of the slot bits.
  for (genvar s = 0; s < INSTR_DEPTH; s++) begin : g_slot
    logic               write_enable;
    logic               slot_clk;
    logic [INSTR_W-1:0] value;
    logic [3:0]         slot_op;
    logic [PORTS-1:0]   slot_a;
    logic [PORTS-1:0]   slot_b;

    assign write_enable = (cfg_write && cfg_slot == SLOT_W'(s)) || !rst_n;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= cfg_data;
    end

    assign slot[s] = value;

    // Inputs that this slot takes tokens from, and its route
    assign slot_op       = value[OP_LSB +: 4];
    assign slot_a        = PORTS'(value[TOK_A_BIT]) << value[SRC_A_LSB +: 3];
    assign slot_b        = PORTS'(value[TOK_B_BIT]) << value[SRC_B_LSB +: 3];
    assign slot_used[s]  = no_operation(slot_op) ? '0 : slot_a | slot_b;
    assign slot_free[s]  = !no_operation(slot_op) && !value[TOK_A_BIT] && !value[TOK_B_BIT];
    assign slot_route[s] = value[ROUTE_LSB +: 8];
  end

  // Program summary
  logic [PORTS-1:0] used;
  logic [PORTS-1:0] program_union;
  logic             active;
  logic             generator;

  always_comb begin
    used          = '0;
    program_union = '0;
    for (int s = 0; s < INSTR_DEPTH; s++) begin
      used          = used | slot_used[s];
      program_union = program_union | slot_route[s];
    end
  end

  assign active    = (|used) || (|program_union);
  assign generator = |slot_free;

  // The switch takes the new union at the commit, in the same cycle as the
  // PE's source epoch. Taken during the slot writes, it would put the PE in
  // source sets with its old epoch, and the merged end token of that epoch
  // would be absorbed and never sent.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      route_union <= '0;
    end else if (cfg_commit) begin
      route_union <= program_union;
    end
  end

  // Old outputs of queued results
  // Results of the new epoch that the old program left in the result queue
  // still leave by their old routes. An output that the new program does not
  // name is held from the commit until a cycle after no entry names it, and
  // the switch keeps end tokens of that epoch from passing it meanwhile, so
  // that the output cannot close the epoch ahead of those results. The PE is
  // not in that output's source set, so its own end token never goes there.
  logic [PORTS-1:0] queued_union;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      held_route <= '0;
    end else if (cfg_commit) begin
      held_route <= queued_union & ~program_union;
    end else begin
      held_route <= held_route & queued_union;
    end
  end

  // ==========================================================================
  // Prefetch
  // ==========================================================================

  logic [INSTR_W-1:0] instruction;
  logic [SLOT_W-1:0]  pc;
  logic [SLOT_W-1:0]  pc_next;
  logic               restart;
  logic               advance;

  // The slot after pc is read from registers alone, so the firing decision
  // only steers the final select.
  assign pc_next = successor(pc, instruction[WRAP_BIT]);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      instruction <= '0;
      pc          <= '0;
    end else if (restart) begin
      instruction <= slot[0];
      pc          <= '0;
    end else if (advance) begin
      instruction <= slot[pc_next];
      pc          <= pc_next;
    end
  end

  // Current slot fields
  logic [3:0]  op;
  logic [2:0]  src_a;
  logic [2:0]  src_b;
  logic        tok_a;
  logic        tok_b;
  logic        emit;
  logic [7:0]  route;
  logic [15:0] imm;

  assign op    = instruction[OP_LSB +: 4];
  assign src_a = instruction[SRC_A_LSB +: 3];
  assign src_b = instruction[SRC_B_LSB +: 3];
  assign tok_a = instruction[TOK_A_BIT];
  assign tok_b = instruction[TOK_B_BIT];
  assign emit  = instruction[EMIT_BIT];
  assign route = instruction[ROUTE_LSB +: 8];
  assign imm   = instruction[IMM_LSB +: 16];

  // ==========================================================================
  // Operand queues
  // ==========================================================================

  logic [PORTS-1:0]              head_valid;
  logic [PORTS-1:0][TOKEN_W-1:0] head_token;
  logic [PORTS-1:0][31:0]        head_data;
  logic [PORTS-1:0]              head_current;
  logic [PORTS-1:0]              room_one;
  logic [PORTS-1:0]              room_two;
  logic [PORTS-1:0]              push;
  logic [PORTS-1:0]              pop;
  logic [PORTS-1:0][3:0]         queue_tags;
  logic [1:0]                    cur;
  logic                          fire;

  // From each header to its commit, used[] follows the slot writes, so a
  // token of the new epoch is queued whatever input it comes on, and an
  // old one only on an input of the old program before the first write.
  // A further packet in the same hold starts this again at its header.
  logic             loading;
  logic             committed;
  logic             keep_new;
  logic [PORTS-1:0] take;

  assign keep_new = cfg_hold && !committed;

  for (genvar i = 0; i < PORTS; i++) begin : g_queue
    assign take[i] = keep_new ? (port_tag == cfg_tag || (used[i] && !loading)) : used[i];
    assign push[i] = port_valid && !port_end && port_src == 3'(i) && take[i];
    assign pop[i]  = fire && ((tok_a && src_a == 3'(i)) || (tok_b && src_b == 3'(i)));

    pe_operand_queue u_queue (
      .core_clk   (core_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (push[i]),
      .push_token ({port_tag, port_data}),
      .pop        (pop[i]),
      .head_valid (head_valid[i]),
      .head_token (head_token[i]),
      .room_one   (room_one[i]),
      .room_two   (room_two[i]),
      .live_tags  (queue_tags[i])
    );

    assign head_data[i]    = head_token[i][31:0];
    assign head_current[i] = head_valid[i] && head_token[i][33:32] == cur;
  end

  // ==========================================================================
  // Firing and end of epoch
  // ==========================================================================

  logic                    pending;
  logic                    pending_next;
  logic                    held;
  logic                    a_ready;
  logic                    b_ready;
  logic                    acc_hazard;
  logic                    result_room;
  logic                    end_epoch;
  logic [1:0]              in_flight;
  logic [RESULT_DEPTH-1:0] result_valids;
  logic                    x1_valid;
  logic                    x1_emit;
  logic                    x2_valid;
  logic                    x2_emit;

  assign held = cfg_hold && (cur == cfg_tag || loading);

  assign a_ready = !tok_a || head_current[src_a];
  assign b_ready = !tok_b || head_current[src_b];

  // A multiply factor read from acc waits until every op ahead has written it
  assign acc_hazard = multiply_op(op) && !tok_a && (x1_valid || x2_valid);

  // Room for this result behind the queued and in-flight ones
  assign in_flight   = 2'(x1_valid && x1_emit) + 2'(x2_valid && x2_emit);
  assign result_room = !result_valids[RESULT_DEPTH - 1 - 32'(in_flight)];

  assign fire = active
             && !held
             && !no_operation(op)
             && a_ready
             && b_ready
             && (!emit || result_room)
             && (tok_a || tok_b || !pending)
             && !acc_hazard;

  // A slot with no token operand is passed while an end token is pending,
  // so that pc reaches the token slots that still hold tokens of tag cur
  assign advance = active && !held && (fire || no_operation(op) || (pending && !tok_a && !tok_b));

  assign end_epoch = pending
                  && !held
                  && !(|head_current)
                  && !x1_valid
                  && !x2_valid
                  && !(|result_valids);

  assign restart      = cfg_commit || end_epoch;
  assign pending_next = !end_epoch && (pending || (port_valid && port_end));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cur       <= '0;
      pending   <= 1'b0;
      loading   <= 1'b0;
      committed <= 1'b0;
    end else begin
      if (cfg_commit) begin
        cur <= cfg_tag;
      end else if (end_epoch) begin
        cur <= cur + 1'b1;
      end

      pending <= pending_next;

      if (cfg_commit) begin
        loading <= 1'b0;
      end else if (cfg_write) begin
        loading <= 1'b1;
      end

      if (cfg_commit) begin
        committed <= 1'b1;
      end else if (!cfg_hold || cfg_header) begin
        committed <= 1'b0;
      end
    end
  end

  // Operand port readiness, registered for the crossbar arbiters. The
  // switch grants one cycle before the token reaches the queue, so it
  // checks port_ready_pair when its port register already holds a token
  // for the same queue. Under a hold, an unused input is not taken as free
  // room, because a slot write can make it used while a token is on its way.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_ready      <= '1;
      port_ready_pair <= '1;
      port_end_ready  <= 1'b1;
    end else begin
      port_ready      <= room_one | (~used & ~{PORTS{cfg_hold}});
      port_ready_pair <= room_two | (~used & ~{PORTS{cfg_hold}});
      port_end_ready  <= !pending_next;
    end
  end

  // The switch never delivers a second end token while one is pending
  single_end : assert property (@(posedge core_clk) disable iff (!rst_n) !(port_valid && port_end && pending));

  // ==========================================================================
  // Stage 1: operands and partial products
  // ==========================================================================

  logic [3:0]  x1_op;
  logic        x1_multiply;
  logic [31:0] x1_a;
  logic [31:0] x1_b;
  logic        x1_a_acc;
  logic [7:0]  x1_route;
  logic [31:0] acc;
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      x1_valid <= 1'b0;
    end else begin
      x1_valid <= fire;
    end
  end

  // A multiply takes its factors here, so that stage 1 starts at the
  // multiplier. An acc factor is final here because of the hazard stall.
  assign operand_a = tok_a ? head_data[src_a] : acc;

  always_comb begin
    if (op == OP_MULS || op == OP_MACS) begin
      operand_b = {16'd0, operand_a[31:16]};
    end else if (tok_b) begin
      operand_b = head_data[src_b];
    end else begin
      operand_b = {{16{imm[15]}}, imm};
    end
  end

  // A result with a route of 0 is not sent, because a mask of 0 would block
  // the result path at the crossbar.
  always_ff @(posedge core_clk) begin
    x1_op       <= op;
    x1_multiply <= multiply_op(op);
    x1_a        <= operand_a;
    x1_b        <= operand_b;
    x1_a_acc    <= !tok_a;
    x1_emit     <= emit && (|route);
    x1_route    <= route;
  end

  logic [31:0] product_sum;
  logic [31:0] product_carry;

  pe_partial_product u_product (
    .factor_x      (x1_a[15:0]),
    .factor_y      (x1_b[15:0]),
    .product_sum   (product_sum),
    .product_carry (product_carry)
  );

  // ==========================================================================
  // Stage 2: execute and accumulate
  // ==========================================================================

  logic [3:0]  x2_op;
  logic        x2_subtract;
  logic        x2_accumulate;
  logic [31:0] x2_a;
  logic [31:0] x2_b;
  logic [7:0]  x2_route;
  logic [31:0] result;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      x2_valid <= 1'b0;
    end else begin
      x2_valid <= x1_valid;
    end
  end

  // An ALU op that names acc takes it on entry to stage 2. The result of the
  // op ahead is forwarded through the last select only, to keep it short.
  logic        forward;
  logic [31:0] x2_a_next;

  assign forward = x1_a_acc && !x1_multiply && x2_valid;

  always_comb begin
    if (forward) begin
      x2_a_next = result;
    end else if (x1_multiply) begin
      x2_a_next = product_sum;
    end else if (x1_a_acc) begin
      x2_a_next = acc;
    end else begin
      x2_a_next = x1_a;
    end
  end

  always_ff @(posedge core_clk) begin
    x2_op         <= x1_op;
    x2_subtract   <= x1_op == OP_SUB || x1_op == OP_MIN || x1_op == OP_MAX;
    x2_accumulate <= x1_op == OP_MAC || x1_op == OP_MACS;
    x2_a          <= x2_a_next;
    x2_b          <= x1_multiply ? product_carry : x1_b;
    x2_emit       <= x1_emit;
    x2_route      <= x1_route;
  end

  pe_alu u_alu (
    .op         (x2_op),
    .subtract   (x2_subtract),
    .accumulate (x2_accumulate),
    .acc        (acc),
    .operand_a  (x2_a),
    .operand_b  (x2_b),
    .result     (result)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      acc <= '0;
    end else if (restart) begin
      acc <= '0;
    end else if (x2_valid) begin
      acc <= result;
    end
  end

  // ==========================================================================
  // Result path
  // ==========================================================================

  logic                                  result_push;
  logic [RESULT_W-1:0]                   result_entry;
  logic [RESULT_DEPTH-1:0][RESULT_W-1:0] result_entries;
  logic [RESULT_DEPTH-1:0][3:0]          result_tag;
  logic [3:0]                            result_tags;

  // An end token with a route union of 0 still takes the result path,
  // where the switch pops it at once and counts it in the PE's source epoch
  assign result_push  = (x2_valid && x2_emit) || end_epoch;
  assign result_entry = end_epoch ? {program_union, 1'b1, cur, 32'd0} : {x2_route, 1'b0, cur, result};

  pe_result_queue #(
    .DEPTH (RESULT_DEPTH),
    .WIDTH (RESULT_W)
  ) u_result (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (result_push),
    .push_entry (result_entry),
    .pop        (result_pop),
    .valid      (result_valids),
    .entry      (result_entries)
  );

  assign result_valid = result_valids[0];
  assign result_mask  = result_entries[0][42:35];
  assign result_flit  = {result_entries[0][34], 1'b0, result_entries[0][33:0]};

  // ==========================================================================
  // Status
  // ==========================================================================

  // Results of tag cur in the result queue do not delay the drain. Their
  // consumer can be a target of the same set that is already held, and they
  // leave by their old routes after the commit.
  assign cfg_drained = !active || (cur == cfg_tag && !x1_valid && !x2_valid && !result_tags[cur - 2'd1]);

  logic [RESULT_DEPTH-1:0][PORTS-1:0] result_route;

  for (genvar k = 0; k < RESULT_DEPTH; k++) begin : g_result_tag
    logic [1:0] tag;

    assign tag             = result_entries[k][33:32];
    assign result_tag[k]   = result_valids[k] ? 4'b0001 << tag : 4'b0000;
    assign result_route[k] = result_valids[k] ? result_entries[k][42:35] : '0;
  end

  always_comb begin
    result_tags  = '0;
    queued_union = '0;
    for (int k = 0; k < RESULT_DEPTH; k++) begin
      result_tags  = result_tags | result_tag[k];
      queued_union = queued_union | result_route[k];
    end
  end

  // cur counts only while the PE can still send a token of that tag without
  // holding one: a firing in flight, a pending end token, or a slot with no
  // token operand. Counting an idle cur would report a third live tag as
  // soon as a PE passes the end of an epoch that is still live downstream.
  // While the slots are written, active and generator already follow the
  // new program but cur keeps the old tag until the commit, so cur is not
  // counted then.
  logic cur_live;

  assign cur_live = active && !loading && (x1_valid || x2_valid || pending || generator);

  always_comb begin
    live_tags = result_tags;
    for (int i = 0; i < PORTS; i++) begin
      live_tags = live_tags | queue_tags[i];
    end
    if (cur_live) begin
      live_tags[cur] = 1'b1;
    end
    if (!active) begin
      live_tags = '0;
    end
  end

endmodule
