// ============================================================================
// cgra_switch.sv : 8x8 flit crossbar with epoch merge
// ============================================================================

module cgra_switch
  import cgra_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         rst_n,

  input  logic [NEIGHBORS-1:0][35:0]   mesh_flit_in,
  input  logic [NEIGHBORS-1:0]         mesh_valid_in,
  output logic [NEIGHBORS-1:0]         mesh_credit_out,
  output logic [NEIGHBORS-1:0][35:0]   mesh_flit_out,
  output logic [NEIGHBORS-1:0]         mesh_valid_out,
  input  logic [NEIGHBORS-1:0]         mesh_credit_in,

  output logic [PES-1:0]               pe_port_valid,
  output logic [PES-1:0][2:0]          pe_port_src,
  output logic [PES-1:0]               pe_port_end,
  output logic [PES-1:0][1:0]          pe_port_tag,
  output logic [PES-1:0][31:0]         pe_port_data,
  input  logic [PES-1:0][7:0]          pe_port_ready,
  input  logic [PES-1:0][7:0]          pe_port_ready_pair,
  input  logic [PES-1:0]               pe_port_end_ready,

  input  logic [PES-1:0]               pe_result_valid,
  input  logic [PES-1:0][35:0]         pe_result_flit,
  input  logic [PES-1:0][7:0]          pe_result_mask,
  output logic [PES-1:0]               pe_result_pop,
  input  logic [PES-1:0][7:0]          pe_route_union,
  input  logic [PES-1:0][7:0]          pe_held_route,

  output logic                         cfg_valid,
  output logic [35:0]                  cfg_flit,
  input  logic                         route_write,
  input  logic [31:0]                  route_masks,
  output logic [31:0]                  route_table,
  input  logic                         switch_hold,
  input  logic [1:0]                   switch_hold_tag,
  input  logic                         release_valid,
  input  logic [1:0]                   release_epoch,
  output logic [PORTS-1:0][1:0]        source_epoch,
  input  logic                         epoch_set,
  input  logic [PORTS-1:0]             epoch_set_mask,
  input  logic [1:0]                   epoch_set_tag,
  output logic [3:0]                   live_tags,
  output logic                         error
);

  // ==========================================================================
  // Crossbar inputs
  // ==========================================================================

  logic [NEIGHBORS-1:0][FLIT_W-1:0] buffer_flit;
  logic [NEIGHBORS-1:0]             buffer_valid;
  logic [NEIGHBORS-1:0][1:0][3:0]   buffer_slot_control;
  logic [NEIGHBORS-1:0]             input_cfg_valid;
  logic [NEIGHBORS-1:0][FLIT_W-1:0] input_cfg_flit;
  logic [NEIGHBORS-1:0][1:0]        buffer_slot_valid;
  logic [NEIGHBORS-1:0]             buffer_select;
  logic [NEIGHBORS-1:0]             overflow;
  logic [NEIGHBORS-1:0][3:0]        input_live_tags;
  logic [PORTS-1:0]                 pop;

  for (genvar d = 0; d < NEIGHBORS; d++) begin : g_input
    switch_input #(
      .CONFIG_INPUT (d == DIR_WEST)
    ) u_input (
      .core_clk   (core_clk),
      .rst_n      (rst_n),
      .flit_in    (mesh_flit_in[d]),
      .valid_in   (mesh_valid_in[d]),
      .pop        (pop[d]),
      .head_flit    (buffer_flit[d]),
      .head_valid   (buffer_valid[d]),
      .slot_control (buffer_slot_control[d]),
      .slot_valid   (buffer_slot_valid[d]),
      .head_select  (buffer_select[d]),
      .cfg_valid  (input_cfg_valid[d]),
      .cfg_flit   (input_cfg_flit[d]),
      .credit_out (mesh_credit_out[d]),
      .overflow   (overflow[d]),
      .live_tags  (input_live_tags[d])
    );
  end

  // Through masks
  logic [NEIGHBORS-1:0][PORTS-1:0] through_mask;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      through_mask <= '0;
    end else if (route_write) begin
      through_mask <= route_masks;
    end
  end

  assign route_table = through_mask;

  // Configuration for this tile arrives through the west input's own
  // register. A packet in the west buffer is for the next column and leaves
  // east, its header's column bit cleared.
  logic west_in_packet;
  logic west_header;
  logic west_cfg;

  assign west_cfg    = buffer_valid[DIR_WEST] & buffer_flit[DIR_WEST][CFG_BIT];
  assign west_header = ~west_in_packet;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      west_in_packet <= 1'b0;
    end else if (pop[DIR_WEST] && west_cfg) begin
      west_in_packet <= ~buffer_flit[DIR_WEST][LAST_BIT];
    end
  end

  assign cfg_valid = input_cfg_valid[DIR_WEST];
  assign cfg_flit  = input_cfg_flit[DIR_WEST];

  // From the first header that leaves east until the release of its epoch,
  // data flits and end tokens leave east only while two credits are left,
  // so that the neighbour's west buffer always has room for a configuration
  // flit, which then skips the data waiting there for a held target. The
  // register is loaded with the reserve of the next cycle, because a data
  // grant in the first cycle of the reserve must already see it.
  logic       east_reserve;
  logic       east_reserve_next;
  logic [1:0] east_reserve_tag;
  logic       east_header_sent;

  assign east_header_sent = pop[DIR_WEST] & west_cfg & west_header;

  always_comb begin
    east_reserve_next = east_reserve;
    if (east_header_sent) begin
      east_reserve_next = 1'b1;
    end else if (release_valid && release_epoch == east_reserve_tag) begin
      east_reserve_next = 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      east_reserve     <= 1'b0;
      east_reserve_tag <= '0;
    end else begin
      east_reserve <= east_reserve_next;
      if (east_header_sent) begin
        east_reserve_tag <= buffer_flit[DIR_WEST][HDR_EPOCH_LSB +: 2];
      end
    end
  end

  // Head of every input. A bypassed head leaves without the crossbar, either
  // to the configuration unit or dropped as misplaced configuration.
  logic [PORTS-1:0][FLIT_W-1:0] head_flit;
  logic [PORTS-1:0]             head_valid;
  logic [PORTS-1:0][PORTS-1:0]  head_route;
  logic [PORTS-1:0]             head_cfg;
  logic [PORTS-1:0]             head_end;
  logic [PORTS-1:0][1:0]        head_tag;
  logic [PORTS-1:0]             head_bypass;
  logic [PORTS-1:0]             head_held;

  for (genvar i = 0; i < PORTS; i++) begin : g_head
    if (i == DIR_WEST) begin : g_west
      // Only the west input carries configuration. A header for column 1
      // leaves east with its column bit cleared.
      assign head_flit[i]   = buffer_flit[i] & ~(FLIT_W'(west_cfg & west_header) << HDR_COLUMN_BIT);
      assign head_valid[i]  = buffer_valid[i];
      assign head_cfg[i]    = buffer_flit[i][CFG_BIT];
      assign head_route[i]  = head_cfg[i] ? PORTS'(1 << DIR_EAST) : through_mask[i];
      assign head_bypass[i] = 1'b0;
    end else if (i < NEIGHBORS) begin : g_neighbor
      assign head_flit[i]   = buffer_flit[i];
      assign head_valid[i]  = buffer_valid[i];
      assign head_cfg[i]    = buffer_flit[i][CFG_BIT];
      assign head_route[i]  = through_mask[i];
      assign head_bypass[i] = buffer_valid[i] & buffer_flit[i][CFG_BIT];
    end else begin : g_result
      assign head_flit[i]   = pe_result_flit[i - NEIGHBORS];
      assign head_valid[i]  = pe_result_valid[i - NEIGHBORS];
      assign head_cfg[i]    = 1'b0;
      assign head_route[i]  = pe_result_mask[i - NEIGHBORS];
      assign head_bypass[i] = 1'b0;
    end

    assign head_end[i] = ~head_cfg[i] & head_flit[i][LAST_BIT];
    assign head_tag[i] = head_flit[i][TAG_LSB +: 2];

    if (i < NEIGHBORS) begin : g_hold
      assign head_held[i] = switch_hold & ~head_cfg[i] & (head_tag[i] == switch_hold_tag);
    end else begin : g_no_hold
      assign head_held[i] = 1'b0;
    end
  end

  // ==========================================================================
  // Source epochs and the merge snapshot
  // ==========================================================================

  // Source set of each output: through masks and PE route unions
  logic [PORTS-1:0][PORTS-1:0] source_mask;
  logic [PORTS-1:0][PORTS-1:0] served;
  logic [PORTS-1:0][1:0]       epoch;

  assign source_mask  = {pe_route_union, through_mask};
  assign source_epoch = epoch;

  function automatic logic at_least_two(input logic [PORTS-1:0] hits);
    logic one;
    logic two;
    one = 1'b0;
    two = 1'b0;
    for (int j = 0; j < PORTS; j++) begin
      two = two | (one & hits[j]);
      one = one | hits[j];
    end
    return two;
  endfunction

  // The epoch and end-token rules read a snapshot of the previous cycle's
  // state, which keeps the compare and count off the arbitration path. The
  // requesting input's own term is corrected with its previous epoch, and an
  // output that took an end token skips end tokens for one cycle, so that a
  // stale count never merges two end tokens or none. Both rules are kept as
  // tables for every input, output and head tag, so that the head tag only
  // selects a registered bit.
  logic [PORTS-1:0][3:0] present_one;
  logic [PORTS-1:0][3:0] present_two;
  logic [PORTS-1:0][3:0] pending_one;
  logic [PORTS-1:0][3:0] pending_two;

  for (genvar o = 0; o < PORTS; o++) begin : g_snapshot
    for (genvar v = 0; v < 4; v++) begin : g_tag
      logic [PORTS-1:0] present_hit;
      logic [PORTS-1:0] pending_hit;

      for (genvar j = 0; j < PORTS; j++) begin : g_source
        assign present_hit[j] = source_mask[j][o] & (epoch[j] == 2'(v));
        assign pending_hit[j] = present_hit[j] & ~(served[j][o] & head_valid[j] & head_end[j]);
      end

      assign present_one[o][v] = |present_hit;
      assign present_two[o][v] = at_least_two(present_hit);
      assign pending_one[o][v] = |pending_hit;
      assign pending_two[o][v] = at_least_two(pending_hit);
    end
  end

  // Bit t of eligible_table[i][o]: a flit of tag t from input i may pass
  // output o. Bit t of merge_table[i][o]: an end token of tag t from input i
  // is not the last one at output o.
  logic [PORTS-1:0][PORTS-1:0][3:0] eligible_table;
  logic [PORTS-1:0][PORTS-1:0][3:0] merge_table;

  for (genvar i = 0; i < PORTS; i++) begin : g_table
    for (genvar o = 0; o < PORTS; o++) begin : g_output
      logic [3:0] eligible_next;
      logic [3:0] merge_next;

      for (genvar v = 0; v < 4; v++) begin : g_tag
        localparam logic [1:0] BEFORE = 2'(v - 1);

        assign eligible_next[v] = (epoch[i] == BEFORE) ? ~present_two[o][BEFORE] : ~present_one[o][BEFORE];
        assign merge_next[v]    = (epoch[i] == 2'(v)) ? pending_two[o][v] : pending_one[o][v];
      end

      always_ff @(posedge core_clk) begin
        if (!rst_n) begin
          eligible_table[i][o] <= '1;
          merge_table[i][o]    <= '0;
        end else begin
          eligible_table[i][o] <= eligible_next;
          merge_table[i][o]    <= merge_next;
        end
      end
    end
  end

  // Bit t of end_wait[o]: a reloaded PE still holds output o for its queued
  // results of tag t, so end tokens of tag t wait at o. The table is a cycle
  // late, which only delays those end tokens, and no end token of the new
  // epoch exists before the release that follows the commit.
  logic [PORTS-1:0][3:0] end_wait;

  for (genvar o = 0; o < PORTS; o++) begin : g_end_wait
    for (genvar v = 0; v < 4; v++) begin : g_tag
      logic [PES-1:0] holding;

      for (genvar p = 0; p < PES; p++) begin : g_pe
        assign holding[p] = pe_held_route[p][o] & (epoch[NEIGHBORS + p] == 2'(v));
      end

      always_ff @(posedge core_clk) begin
        if (!rst_n) begin
          end_wait[o][v] <= 1'b0;
        end else begin
          end_wait[o][v] <= |holding;
        end
      end
    end
  end

  // ==========================================================================
  // Requests and arbitration
  // ==========================================================================

  logic [NEIGHBORS-1:0]        credit_ok;
  logic [NEIGHBORS-1:0]        data_credit_ok;
  logic [PES-1:0][PORTS-1:0]   port_room;
  logic [PES-1:0]              port_end_room;
  logic [PORTS-1:0]            end_quiet;
  logic [PORTS-1:0][PORTS-1:0] request;
  logic [PORTS-1:0][PORTS-1:0] grant;
  logic [PORTS-1:0][PORTS-1:0] absorb;

  // Request of one head flit at one output
  function automatic logic head_request(
    input logic valid,
    input logic cfg,
    input logic last,
    input logic routed,
    input logic served_here,
    input logic bypass,
    input logic held,
    input logic eligible,
    input logic merged,
    input logic waiting,
    input logic quiet,
    input logic room_data,
    input logic room_end,
    input logic room_cfg
  );
    logic data_ok;
    logic end_ok;
    data_ok = ~held & eligible & room_data;
    end_ok  = ~held & eligible & ~waiting & ~quiet & (merged | room_end);
    return valid & routed & ~served_here & ~bypass & (cfg ? room_cfg : (last ? end_ok : data_ok));
  endfunction

  // A neighbour input builds the request of both buffer slots from flops
  // and selects the head's at the end, which keeps the slot select and the
  // head tag fanout off the arbitration path.
  for (genvar i = 0; i < PORTS; i++) begin : g_request
    logic [PORTS-1:0] room_data;
    logic [PORTS-1:0] room_end;
    logic [PORTS-1:0] room_cfg;

    for (genvar o = 0; o < PORTS; o++) begin : g_room
      if (o < NEIGHBORS) begin : g_link
        assign room_data[o] = data_credit_ok[o];
        assign room_end[o]  = data_credit_ok[o];
        assign room_cfg[o]  = credit_ok[o];
      end else begin : g_pe
        assign room_data[o] = port_room[o - NEIGHBORS][i];
        assign room_end[o]  = port_end_room[o - NEIGHBORS];
        assign room_cfg[o]  = 1'b0;
      end
    end

    if (i < NEIGHBORS) begin : g_buffer
      logic [1:0][PORTS-1:0] slot_request;
      logic [1:0][PORTS-1:0] slot_absorb;

      for (genvar k = 0; k < 2; k++) begin : g_slot
        logic             cfg;
        logic             last;
        logic [1:0]       tag;
        logic [3:0]       tag_select;
        logic [PORTS-1:0] route;
        logic             bypass;
        logic             held;

        assign cfg  = buffer_slot_control[i][k][CFG_BIT - DATA_W];
        assign last = ~cfg & buffer_slot_control[i][k][LAST_BIT - DATA_W];
        assign tag  = buffer_slot_control[i][k][TAG_LSB - DATA_W +: 2];
        assign held = switch_hold & ~cfg & (tag == switch_hold_tag);

        // The tag is decoded once, because each bit would otherwise steer
        // sixteen table selects.
        assign tag_select = 4'b0001 << tag;

        if (i == DIR_WEST) begin : g_west
          assign route  = cfg ? PORTS'(1 << DIR_EAST) : through_mask[i];
          assign bypass = 1'b0;
        end else begin : g_neighbor
          assign route  = through_mask[i];
          assign bypass = cfg;
        end

        for (genvar o = 0; o < PORTS; o++) begin : g_output
          assign slot_absorb[k][o]  = |(merge_table[i][o] & tag_select);
          assign slot_request[k][o] = head_request(buffer_slot_valid[i][k], cfg, last, route[o], served[i][o],
                                                   bypass, held, |(eligible_table[i][o] & tag_select),
                                                   slot_absorb[k][o], |(end_wait[o] & tag_select), end_quiet[o],
                                                   room_data[o], room_end[o], room_cfg[o]);
        end
      end

      for (genvar o = 0; o < PORTS; o++) begin : g_output
        assign request[o][i] = buffer_select[i] ? slot_request[1][o] : slot_request[0][o];
        assign absorb[i][o]  = buffer_select[i] ? slot_absorb[1][o] : slot_absorb[0][o];
      end
    end else begin : g_result
      for (genvar o = 0; o < PORTS; o++) begin : g_output
        assign absorb[i][o]  = merge_table[i][o][head_tag[i]];
        assign request[o][i] = head_request(head_valid[i], head_cfg[i], head_end[i], head_route[i][o], served[i][o],
                                            head_bypass[i], head_held[i], eligible_table[i][o][head_tag[i]],
                                            absorb[i][o], end_wait[o][head_tag[i]], end_quiet[o], room_data[o],
                                            room_end[o], room_cfg[o]);
      end
    end
  end

  for (genvar o = 0; o < PORTS; o++) begin : g_arbiter
    switch_arbiter u_arbiter (
      .core_clk (core_clk),
      .rst_n    (rst_n),
      .request  (request[o]),
      .grant    (grant[o])
    );
  end

  // ==========================================================================
  // Crossbar outputs
  // ==========================================================================

  logic [PORTS-1:0]             send;
  logic [PORTS-1:0]             end_taken;
  logic [PORTS-1:0][FLIT_W-1:0] out_flit;
  logic [PORTS-1:0][2:0]        out_source;

  for (genvar o = 0; o < PORTS; o++) begin : g_mux
    logic [PORTS:0][FLIT_W-1:0] flit_chain;
    logic [PORTS:0][2:0]        source_chain;
    logic [PORTS-1:0]           sending;
    logic [PORTS-1:0]           ending;

    assign flit_chain[0]   = '0;
    assign source_chain[0] = '0;

    for (genvar i = 0; i < PORTS; i++) begin : g_input
      assign flit_chain[i + 1]   = flit_chain[i] | ({FLIT_W{grant[o][i]}} & head_flit[i]);
      assign source_chain[i + 1] = source_chain[i] | ({3{grant[o][i]}} & 3'(i));
      assign sending[i]          = grant[o][i] & ~(head_end[i] & absorb[i][o]);
      assign ending[i]           = grant[o][i] & head_end[i];
    end

    assign out_flit[o]   = flit_chain[PORTS];
    assign out_source[o] = source_chain[PORTS];
    assign send[o]       = |sending;
    assign end_taken[o]  = |ending;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      end_quiet <= '0;
    end else begin
      end_quiet <= end_taken;
    end
  end

  logic [NEIGHBORS-1:0][3:0] output_live_tags;

  for (genvar d = 0; d < NEIGHBORS; d++) begin : g_output
    logic reserve;

    if (d == DIR_EAST) begin : g_east
      assign reserve = east_reserve_next;
    end else begin : g_other
      assign reserve = 1'b0;
    end

    switch_output u_output (
      .core_clk  (core_clk),
      .rst_n     (rst_n),
      .send      (send[d]),
      .flit      (out_flit[d]),
      .credit_in (mesh_credit_in[d]),
      .reserve   (reserve),
      .flit_out  (mesh_flit_out[d]),
      .valid_out (mesh_valid_out[d]),
      .credit_ok (credit_ok[d]),
      .data_credit_ok (data_credit_ok[d]),
      .live_tags (output_live_tags[d])
    );
  end

  // ==========================================================================
  // PE operand port registers
  // ==========================================================================

  logic [PES-1:0][3:0] port_live_tags;

  for (genvar p = 0; p < PES; p++) begin : g_port
    logic              port_valid;
    logic [2:0]        port_source;
    logic [FLIT_W-1:0] port_flit;

    // Loaded every cycle like the neighbour output registers
    always_ff @(posedge core_clk) begin
      port_flit   <= out_flit[NEIGHBORS + p];
      port_source <= out_source[NEIGHBORS + p];
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        port_valid <= 1'b0;
      end else begin
        port_valid <= send[NEIGHBORS + p];
      end
    end

    assign pe_port_valid[p] = port_valid;
    assign pe_port_src[p]   = port_source;
    assign pe_port_end[p]   = port_flit[LAST_BIT];
    assign pe_port_tag[p]   = port_flit[TAG_LSB +: 2];
    assign pe_port_data[p]  = port_flit[DATA_W-1:0];

    // The PE writes its queue one cycle after the grant, so a queue that
    // already has a token waiting in this register must have room for two.
    // A second end token cannot follow at once, because end_quiet holds the
    // output for a cycle after every end token.
    for (genvar i = 0; i < PORTS; i++) begin : g_room
      logic holds_data;

      assign holds_data      = port_valid & ~port_flit[LAST_BIT] & (port_source == 3'(i));
      assign port_room[p][i] = holds_data ? pe_port_ready_pair[p][i] : pe_port_ready[p][i];
    end

    assign port_end_room[p] = pe_port_end_ready[p];

    always_comb begin
      port_live_tags[p] = '0;
      if (port_valid) begin
        port_live_tags[p][port_flit[TAG_LSB +: 2]] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Pops, served bits and source epochs
  // ==========================================================================

  logic [PORTS-1:0][PORTS-1:0] taken;

  for (genvar i = 0; i < PORTS; i++) begin : g_pop
    logic [PORTS-1:0] granted;
    logic             covered;

    for (genvar o = 0; o < PORTS; o++) begin : g_output
      assign granted[o] = grant[o][i];
    end

    assign taken[i] = served[i] | granted;

    // A buffer head with an empty mask waits, while an empty PE result
    // mask means the result goes nowhere.
    if (i < NEIGHBORS) begin : g_buffer
      assign covered = (&(taken[i] | ~head_route[i])) & (|head_route[i]);
    end else begin : g_result
      assign covered = &(taken[i] | ~head_route[i]);
    end

    assign pop[i] = head_valid[i] & (covered | head_bypass[i]);

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        served[i] <= '0;
      end else if (pop[i]) begin
        served[i] <= '0;
      end else begin
        served[i] <= taken[i];
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        epoch[i] <= '0;
      end else if (epoch_set && epoch_set_mask[i]) begin
        epoch[i] <= epoch_set_tag;
      end else if (pop[i] && head_end[i]) begin
        epoch[i] <= epoch[i] + 2'd1;
      end
    end
  end

  assign pe_result_pop = pop[PORTS-1:NEIGHBORS];

  // ==========================================================================
  // Status
  // ==========================================================================

  logic [NEIGHBORS-1:0] cfg_misplaced;

  assign cfg_misplaced = head_bypass[NEIGHBORS-1:0] & ~(NEIGHBORS'(1) << DIR_WEST);
  assign error         = (|overflow) | (|cfg_misplaced);

  assign live_tags = input_live_tags[0] | input_live_tags[1] | input_live_tags[2] | input_live_tags[3]
                   | output_live_tags[0] | output_live_tags[1] | output_live_tags[2] | output_live_tags[3]
                   | port_live_tags[0] | port_live_tags[1] | port_live_tags[2] | port_live_tags[3];

endmodule
