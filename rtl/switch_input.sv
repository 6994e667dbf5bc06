// ============================================================================
// switch_input.sv : neighbour input buffer with credit return
// ============================================================================

module switch_input
  import cgra_pkg::*;
#(
  parameter bit CONFIG_INPUT = 1'b0
) (
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic [FLIT_W-1:0] flit_in,
  input  logic              valid_in,
  input  logic              pop,
  output logic [FLIT_W-1:0] head_flit,
  output logic              head_valid,
  output logic [1:0][3:0]   slot_control,
  output logic [1:0]        slot_valid,
  output logic              head_select,
  output logic              cfg_valid,
  output logic [FLIT_W-1:0] cfg_flit,
  output logic              credit_out,
  output logic              overflow,
  output logic [3:0]        live_tags
);

  // The five entries are two head slots and a ring of three. The head is
  // the slot named by select, and the other slot is filled ahead of time,
  // so the late pop from the crossbar only flips select and clears one
  // full bit. A slot freed by a pop is refilled in the following cycle,
  // which is still in time for the next pop.
  localparam int SLOTS = 2;
  localparam int RING  = BUFFER_DEPTH - SLOTS;

  logic [SLOTS-1:0][FLIT_W-1:0] slot;
  logic [SLOTS-1:0]             slot_full;
  logic                         select;
  logic                         select_control;
  logic [RING-1:0][FLIT_W-1:0]  ring;
  logic [RING-1:0]              ring_full;
  logic [RING-1:0]              write_ptr;
  logic [RING-1:0]              read_ptr;
  logic [FLIT_W-1:0]            ring_head;
  logic                         ring_empty;
  logic                         target;
  logic                         fill;
  logic [FLIT_W-1:0]            fill_flit;
  logic                         ring_pop;
  logic                         ring_push;
  logic                         overflow_now;
  logic                         cfg_here;
  logic                         buffer_valid;

  assign buffer_valid = valid_in & ~cfg_here;
  assign ring_empty   = ~(|ring_full);
  assign overflow_now = buffer_valid & (&slot_full) & (&ring_full);

  always_comb begin
    ring_head = '0;
    for (int k = 0; k < RING; k++) begin
      ring_head = ring_head | ({FLIT_W{read_ptr[k]}} & ring[k]);
    end
  end

  // Slot fill from the ring, or from the link when the ring is empty
  assign target    = slot_full[select] ? ~select : select;
  assign fill      = ~slot_full[target] & (~ring_empty | buffer_valid);
  assign fill_flit = ring_empty ? flit_in : ring_head;
  assign ring_pop  = ~slot_full[target] & ~ring_empty;
  assign ring_push = buffer_valid & ~(fill & ring_empty) & ~overflow_now;

  // Data enables are decoded from registers only, so valid_in reaches just
  // the full bits and pointers. An entry written without a flit stays empty.
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    always_ff @(posedge core_clk) begin
      if (!slot_full[k] && target == 1'(k)) begin
        slot[k] <= fill_flit;
      end
    end
  end

  // A full ring can take a flit in the cycle its oldest entry moves to a
  // slot, because the write pointer then equals the read pointer.
  for (genvar k = 0; k < RING; k++) begin : g_ring
    always_ff @(posedge core_clk) begin
      if (write_ptr[k] && (!ring_full[k] || ring_pop)) begin
        ring[k] <= flit_in;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_full      <= '0;
      select         <= 1'b0;
      select_control <= 1'b0;
      ring_full      <= '0;
      write_ptr      <= RING'(1);
      read_ptr       <= RING'(1);
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        slot_full[k] <= (slot_full[k] & ~(pop & (select == 1'(k)))) | (fill & (target == 1'(k)));
      end
      select         <= select ^ pop;
      select_control <= select_control ^ pop;
      ring_full      <= (ring_full & ~({RING{ring_pop}} & read_ptr)) | ({RING{ring_push}} & write_ptr);
      if (ring_push) begin
        write_ptr <= {write_ptr[RING-2:0], write_ptr[RING-1]};
      end
      if (ring_pop) begin
        read_ptr <= {read_ptr[RING-2:0], read_ptr[RING-1]};
      end
    end
  end

  // Select is kept twice, so that the tag, marker and valid bits that start
  // the arbitration path see a light load and the data bits take the rest.
  logic [FLIT_W-1:0] control_slot;
  logic [FLIT_W-1:0] data_slot;

  assign control_slot = slot[select_control];
  assign data_slot    = slot[select];
  assign head_flit    = {control_slot[FLIT_W-1:DATA_W], data_slot[DATA_W-1:0]};
  assign head_valid   = slot_full[select_control];

  // Both head candidates, so that the crossbar can build a request for each
  // slot from flops and select one only at the end
  for (genvar k = 0; k < SLOTS; k++) begin : g_candidate
    assign slot_control[k] = slot[k][FLIT_W-1:DATA_W];
  end

  assign slot_valid  = slot_full;
  assign head_select = select_control;

  // ==========================================================================
  // Configuration register
  // ==========================================================================

  // On the configuration input, the flits of a packet for this tile skip the
  // buffer and reach the configuration unit through one register, so that
  // they never wait behind data flits that wait for the reload they carry.
  // A packet for the next column goes through the buffer. The header's
  // column bit decides the way of the whole packet.
  logic              cfg_taken;
  logic              credit_owed;

  if (CONFIG_INPUT) begin : g_config
    logic link_in_packet;
    logic link_local;

    assign cfg_here = flit_in[CFG_BIT] & (link_in_packet ? link_local : ~flit_in[HDR_COLUMN_BIT]);

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        link_in_packet <= 1'b0;
        link_local     <= 1'b0;
        cfg_valid      <= 1'b0;
      end else begin
        if (valid_in && flit_in[CFG_BIT]) begin
          link_in_packet <= ~flit_in[LAST_BIT];
          if (!link_in_packet) begin
            link_local <= ~flit_in[HDR_COLUMN_BIT];
          end
        end
        cfg_valid <= valid_in & cfg_here;
      end
    end

    always_ff @(posedge core_clk) begin
      cfg_flit <= flit_in;
    end

    assign cfg_taken = cfg_valid;
  end else begin : g_no_config
    assign cfg_here  = 1'b0;
    assign cfg_valid = 1'b0;
    assign cfg_flit  = '0;
    assign cfg_taken = 1'b0;
  end

  // Credit return, one a cycle, for each freed entry and each configuration
  // flit taken. When both come in one cycle, the second credit is returned
  // in the next cycle. A flit into a full buffer is reported from a register
  // beside the buffer, so that the mesh valid input, which arrives late in
  // the cycle, reaches no logic outside the buffer at its edge (interface
  // specification, section 4.1).
  if (CONFIG_INPUT) begin : g_owed
    logic [2:0] owed;
    logic [2:0] owed_total;

    assign owed_total  = owed + 3'(pop) + 3'(cfg_taken);
    assign credit_owed = (|owed) | pop | cfg_taken;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        owed <= '0;
      end else begin
        owed <= owed_total - 3'(credit_owed);
      end
    end
  end else begin : g_direct
    assign credit_owed = pop;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_out <= 1'b0;
      overflow   <= 1'b0;
    end else begin
      credit_out <= credit_owed;
      overflow   <= overflow_now;
    end
  end

  // Tags held, configuration flits excluded
  logic [BUFFER_DEPTH-1:0][FLIT_W-1:0] held;
  logic [BUFFER_DEPTH-1:0]             held_full;

  assign held      = {ring, slot};
  assign held_full = {ring_full, slot_full};

  always_comb begin
    logic [FLIT_W-1:0] entry;
    live_tags = '0;
    for (int k = 0; k < BUFFER_DEPTH; k++) begin
      entry = held[k];
      if (held_full[k] && !entry[CFG_BIT]) begin
        live_tags[entry[TAG_LSB +: 2]] = 1'b1;
      end
    end
  end

endmodule
