// ============================================================================
// ingress_lane.sv : lane queue and link sender to one west tile
// ============================================================================

module ingress_lane
  import cgra_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Words from the beat split
  input  logic              write_valid,
  input  logic              write_end,
  input  logic              write_config,
  input  logic [DATA_W-1:0] write_word,
  input  logic [1:0]        write_epoch,
  input  logic              packet_end,
  output logic              room,
  output logic              empty,

  // Link to the west tile
  output logic [FLIT_W-1:0] flit_out,
  output logic              valid_out,
  input  logic              credit_in,

  // Controller
  input  logic [1:0]        tile_busy,
  output logic [1:0]        header_sent,
  output logic [3:0]        live_tags
);

  // A whole PE packet must fit, because a packet is only offered to the
  // link once its final word is queued.
  localparam int DEPTH      = PAYLOAD_TOKENS + 1;
  localparam int PTR_W      = $clog2(DEPTH);
  localparam int COUNT_W    = $clog2(DEPTH + 1);
  localparam int CREDIT_W   = $clog2(CREDITS + 1);
  localparam int ENTRY_W    = FLIT_W + 1;
  localparam int HEADER_BIT = FLIT_W;

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] pointer);
    if (pointer == PTR_W'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + PTR_W'(1);
  endfunction

  logic [DEPTH-1:0][ENTRY_W-1:0] entry;
  logic [DEPTH-1:0]              entry_live;
  logic [DEPTH-1:0][3:0]         entry_tags;
  logic [3:0]                    out_tags;
  logic [3:0]                    command_tags;
  logic [DEPTH-1:0]              entry_write;
  logic [DEPTH-1:0]              entry_clk;
  logic [ENTRY_W-1:0]            new_entry;

  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   commit_ptr;
  logic [DEPTH-1:0]   read_select;
  logic [COUNT_W-1:0] filled;
  logic [COUNT_W-1:0] committed;

  logic               command_valid;
  logic               command_end;
  logic               command_config;
  logic [DATA_W-1:0]  command_word;
  logic [1:0]         command_epoch;
  logic               command_packet_end;

  logic [COUNT_W-1:0] remaining;
  logic [COUNT_W-1:0] remaining_word;
  logic               word_completes;
  logic [COUNT_W-1:0] header_length;
  logic [2:0]         header_target;
  logic               header;
  logic               entry_last;
  logic               commit;
  logic               rollback;
  logic [DATA_W-1:0]  word;

  logic [ENTRY_W-1:0]  head;
  logic                head_header;
  logic                head_column;
  logic                send;
  logic [CREDIT_W-1:0] credit;

  // ==========================================================================
  // Split register
  // ==========================================================================

  // Words from the split are registered here, so the framing below starts
  // from flops. room keeps one entry for the word in this register.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      command_valid      <= 1'b0;
      command_packet_end <= 1'b0;
    end else begin
      command_valid      <= write_valid;
      command_packet_end <= packet_end;
    end
  end

  always_ff @(posedge core_clk) begin
    command_end    <= write_end;
    command_config <= write_config;
    command_word   <= write_word;
    command_epoch  <= write_epoch;
  end

  // ==========================================================================
  // Configuration packet framing
  // ==========================================================================

  assign header        = command_config & (remaining == '0);
  assign header_target = command_word[HDR_TARGET_LSB +: 3];

  always_comb begin
    if (header_target < TARGET_SWITCH) begin
      header_length = COUNT_W'(PAYLOAD_TOKENS);
    end else if (header_target == TARGET_SWITCH) begin
      header_length = COUNT_W'(1);
    end else begin
      header_length = '0;
    end
  end

  // Framing is worked out for every word, so the late write strobe only
  // enables it.
  assign remaining_word = header ? header_length : remaining - COUNT_W'(1);
  assign word_completes = ~command_config | (remaining_word == '0);
  assign entry_last     = command_end | (command_config & (remaining_word == '0));
  assign commit         = command_valid & word_completes;
  assign rollback       = command_packet_end & (command_valid ? ~word_completes : (remaining != '0));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (rollback) begin
      remaining <= '0;
    end else if (command_valid & command_config) begin
      remaining <= remaining_word;
    end
  end

  // Header epoch field takes the ingress epoch
  always_comb begin
    word = command_end ? '0 : command_word;
    if (header) begin
      word[HDR_EPOCH_LSB +: 2] = command_epoch;
    end
  end

  assign new_entry = {header, entry_last, command_config, command_epoch, word};

  // ==========================================================================
  // Queue
  // ==========================================================================

  // Entries past commit_ptr belong to a configuration packet still being
  // written. They are dropped if the stream packet ends first.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      commit_ptr <= '0;
      read_select <= DEPTH'(1);
      filled     <= '0;
      committed  <= '0;
    end else begin
      if (rollback) begin
        write_ptr <= commit_ptr;
      end else if (command_valid) begin
        write_ptr <= advance(write_ptr);
      end

      if (commit) begin
        commit_ptr <= advance(write_ptr);
      end

      if (send) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end

      if (rollback) begin
        filled <= committed - COUNT_W'(send);
      end else begin
        filled <= filled + COUNT_W'(command_valid) - COUNT_W'(send);
      end

      if (commit) begin
        committed <= filled + COUNT_W'(1) - COUNT_W'(send);
      end else begin
        committed <= committed - COUNT_W'(send);
      end
    end
  end

  assign room  = command_valid ? (filled < COUNT_W'(DEPTH - 1)) : (filled != COUNT_W'(DEPTH));
  assign empty = (filled == '0) & ~command_valid;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_write[i] = command_valid & (write_ptr == PTR_W'(i));

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [ENTRY_W-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= new_entry;
    end

    assign entry[i]      = stored;
    assign entry_tags[i] = entry_live[i] ? (4'b0001 << stored[TAG_LSB +: 2]) : 4'b0000;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        entry_live[i] <= 1'b0;
      end else if (entry_write[i]) begin
        entry_live[i] <= ~command_config;
      end else if (send & read_select[i]) begin
        entry_live[i] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Link sender
  // ==========================================================================

  // One-hot read select, because the head feeds the send decision
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry[i] & {ENTRY_W{read_select[i]}});
    end
  end

  assign head_header = head[HEADER_BIT];
  assign head_column = head[HDR_COLUMN_BIT];

  // A header waits while its tile still holds a packet
  logic header_wait;

  assign header_wait = tile_busy[head_column];
  assign send        = (committed != '0) & (credit != '0) & ~(head_header & header_wait);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
      credit    <= CREDIT_W'(CREDITS);
    end else begin
      valid_out <= send;
      credit    <= credit + CREDIT_W'(credit_in) - CREDIT_W'(send);
    end
  end

  always_ff @(posedge core_clk) begin
    flit_out <= head[FLIT_W-1:0];
  end

  assign header_sent[0] = send & head_header & ~head_column;
  assign header_sent[1] = send & head_header & head_column;

  // Data flits and end tokens held in the lane
  assign out_tags     = (valid_out & ~flit_out[CFG_BIT]) ? (4'b0001 << flit_out[TAG_LSB +: 2]) : 4'b0000;
  assign command_tags = (command_valid & ~command_config) ? (4'b0001 << command_epoch) : 4'b0000;

  always_comb begin
    live_tags = out_tags | command_tags;
    for (int i = 0; i < DEPTH; i++) begin
      live_tags = live_tags | entry_tags[i];
    end
  end

endmodule
