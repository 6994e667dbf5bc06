// ============================================================================
// cgra_config.sv : configuration packet store and reload sequencer
// ============================================================================

module cgra_config
  import cgra_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      cfg_valid,
  input  logic [FLIT_W-1:0]         cfg_flit,

  output logic [PES-1:0]            pe_hold,
  output logic [PES-1:0][1:0]       pe_hold_tag,
  output logic [PES-1:0]            pe_header,
  input  logic [PES-1:0]            pe_drained,
  output logic [PES-1:0]            pe_write,
  output logic [SLOT_W-1:0]         write_slot,
  output logic [INSTR_W-1:0]        write_data,
  output logic [PES-1:0]            pe_commit,

  output logic                      switch_hold,
  output logic [1:0]                switch_hold_tag,
  output logic                      route_write,
  output logic [31:0]               route_masks,
  input  logic [31:0]               route_table,
  input  logic [PORTS-1:0][1:0]     source_epoch,
  output logic                      epoch_set,
  output logic [PORTS-1:0]          epoch_set_mask,
  output logic [1:0]                epoch_set_tag,

  input  logic                      release_valid,
  input  logic [1:0]                release_epoch,
  output logic                      reload_done,
  output logic                      error
);

  localparam int TARGETS = PES + 1;
  localparam int COUNT_W = $clog2(PAYLOAD_TOKENS + 2);

  typedef enum logic [2:0] {
    WAIT_HEADER,
    RECEIVE,
    DRAIN,
    WRITE,
    APPLY
  } state_t;

  state_t state;

  // ==========================================================================
  // Packet store
  // ==========================================================================

  logic [2:0]                      target;
  logic [1:0]                      epoch;
  logic [PORTS-1:0]                expect_mask;
  logic [COUNT_W-1:0]              word_count;
  logic [PAYLOAD_TOKENS-1:0][31:0] payload;
  logic                            header_taken;
  logic                            payload_taken;

  assign header_taken  = cfg_valid && state == WAIT_HEADER;
  assign payload_taken = cfg_valid && state == RECEIVE;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      target      <= '0;
      epoch       <= '0;
      expect_mask <= '0;
      word_count  <= '0;
    end else if (header_taken) begin
      target      <= cfg_flit[HDR_TARGET_LSB +: 3];
      epoch       <= cfg_flit[HDR_EPOCH_LSB +: 2];
      expect_mask <= cfg_flit[HDR_EXPECT_LSB +: PORTS];
      word_count  <= '0;
    end else if (payload_taken && word_count <= COUNT_W'(PAYLOAD_TOKENS)) begin
      word_count <= word_count + 1'b1;
    end
  end

  // One gated word per payload token
  for (genvar k = 0; k < PAYLOAD_TOKENS; k++) begin : g_word
    logic        word_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (payload_taken && word_count == COUNT_W'(k)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= cfg_flit[31:0];
    end

    assign payload[k] = value;
  end

  // ==========================================================================
  // Packet length
  // ==========================================================================

  logic               header_last;
  logic               payload_last;
  logic [COUNT_W-1:0] words_needed;
  logic               length_ok;
  logic               hold_target;

  // A packet ends at its last flit. Its payload length must match its target.
  assign header_last  = header_taken && cfg_flit[LAST_BIT];
  assign payload_last = payload_taken && cfg_flit[LAST_BIT];

  always_comb begin
    if (target < 3'(PES)) begin
      words_needed = COUNT_W'(PAYLOAD_TOKENS);
    end else if (target == TARGET_SWITCH) begin
      words_needed = COUNT_W'(1);
    end else begin
      words_needed = '0;
    end
  end

  assign length_ok   = word_count + 1'b1 == words_needed;
  assign hold_target = cfg_flit[HDR_TARGET_LSB +: 3] <= TARGET_SWITCH;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [SLOT_W-1:0]    slot_index;
  logic                 drain_ok;
  logic                 drain_ready;
  logic [PORTS-1:0]     epoch_reached;
  logic [PORTS-1:0]     expect_met;
  logic [NEIGHBORS-1:0] through_idle;
  logic [NEIGHBORS-1:0] through_drained;

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      epoch_reached[i] = source_epoch[i] == epoch;
      expect_met[i]    = !expect_mask[i] || epoch_reached[i];
    end
    for (int d = 0; d < NEIGHBORS; d++) begin
      through_idle[d]    = route_table[8*d +: 8] == 8'd0;
      through_drained[d] = through_idle[d] || epoch_reached[d];
    end
  end

  always_comb begin
    if (target == TARGET_SWITCH) begin
      drain_ok = (&through_drained) && (&expect_met);
    end else begin
      drain_ok = pe_drained[target[1:0]] && (&expect_met);
    end
  end

  // Drain is monotonic while the target is held, so one cycle of delay is safe
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      drain_ready <= 1'b0;
    end else begin
      drain_ready <= drain_ok;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state      <= WAIT_HEADER;
      slot_index <= '0;
    end else begin
      case (state)
        WAIT_HEADER: begin
          if (header_taken && !header_last) begin
            state <= RECEIVE;
          end
        end
        RECEIVE: begin
          if (payload_last && length_ok) begin
            state <= DRAIN;
          end else if (payload_last) begin
            state <= WAIT_HEADER;
          end
        end
        DRAIN: begin
          slot_index <= '0;
          if (drain_ready && target == TARGET_SWITCH) begin
            state <= APPLY;
          end else if (drain_ready) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          slot_index <= slot_index + 1'b1;
          if (slot_index == SLOT_W'(INSTR_DEPTH - 1)) begin
            state <= APPLY;
          end
        end
        default: begin
          state <= WAIT_HEADER;
        end
      endcase
    end
  end

  // ==========================================================================
  // Holds, one per target with its own tag
  // ==========================================================================

  logic [TARGETS-1:0]      hold;
  logic [TARGETS-1:0][1:0] hold_tag;

  logic [TARGETS-1:0] header_for;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hold       <= '0;
      hold_tag   <= '0;
      header_for <= '0;
    end else begin
      for (int t = 0; t < TARGETS; t++) begin
        header_for[t] <= header_taken && hold_target && !cfg_flit[LAST_BIT] && cfg_flit[HDR_TARGET_LSB +: 3] == 3'(t);
        if (header_taken && hold_target && cfg_flit[HDR_TARGET_LSB +: 3] == 3'(t)) begin
          hold[t]     <= !cfg_flit[LAST_BIT];
          hold_tag[t] <= cfg_flit[HDR_EPOCH_LSB +: 2];
        end else if (payload_last && !length_ok && target == 3'(t)) begin
          hold[t] <= 1'b0;
        end else if (release_valid && release_epoch == hold_tag[t]) begin
          hold[t] <= 1'b0;
        end
      end
    end
  end

  for (genvar p = 0; p < PES; p++) begin : g_hold
    assign pe_hold[p]     = hold[p];
    assign pe_hold_tag[p] = hold_tag[p];
    assign pe_header[p]   = header_for[p];
  end

  assign switch_hold     = hold[PES];
  assign switch_hold_tag = hold_tag[PES];

  // ==========================================================================
  // Writes and epoch set
  // ==========================================================================

  logic [32*PAYLOAD_TOKENS-1:0] payload_bits;
  logic                         applying_switch;

  assign payload_bits    = payload;
  assign applying_switch = state == APPLY && target == TARGET_SWITCH;
  assign route_masks     = payload[0];
  assign epoch_set_tag   = epoch;

  // write_data must be 0 in reset, because the PEs clear their slots by
  // loading it while reset holds their slot clock gates open.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pe_write       <= '0;
      write_slot     <= '0;
      write_data     <= '0;
      pe_commit      <= '0;
      route_write    <= 1'b0;
      epoch_set      <= 1'b0;
      epoch_set_mask <= '0;
      reload_done    <= 1'b0;
      error          <= 1'b0;
    end else begin
      pe_write       <= '0;
      pe_commit      <= '0;
      epoch_set_mask <= '0;

      if (state == WRITE) begin
        pe_write[target[1:0]] <= 1'b1;
      end
      write_slot <= slot_index;
      write_data <= payload_bits[INSTR_W*slot_index +: INSTR_W];

      if (state == APPLY && !applying_switch) begin
        pe_commit[target[1:0]]                       <= 1'b1;
        epoch_set_mask[NEIGHBORS + 32'(target[1:0])] <= 1'b1;
      end
      if (applying_switch) begin
        epoch_set_mask[NEIGHBORS-1:0] <= through_idle;
      end
      route_write <= applying_switch;
      epoch_set   <= state == APPLY;

      // Targets 5 to 7 take only a header
      reload_done <= state == APPLY || (header_last && !hold_target);

      // A flit while a packet is held, or a packet of the wrong length
      error <= (cfg_valid && (state == DRAIN || state == WRITE || state == APPLY))
            || (header_last && hold_target)
            || (payload_last && !length_ok);
    end
  end

endmodule
