// ============================================================================
// epoch_controller.sv : reload sets, epoch release and live tags
// ============================================================================

module epoch_controller #(
  parameter int ROWS    = 4,
  parameter int COLUMNS = 2
) (
  input  logic                             core_clk,
  input  logic                             rst_n,

  // Ingress
  input  logic [1:0]                       epoch,
  input  logic [ROWS-1:0][COLUMNS-1:0]     header_sent,
  input  logic                             set_sent,
  output logic                             set_released,
  output logic [ROWS-1:0][COLUMNS-1:0]     tile_busy,
  input  logic [3:0]                       ingress_live,
  output logic [3:0]                       array_live,

  // Egress
  input  logic [3:0]                       egress_live,
  output logic                             array_error,

  // Row registers
  output logic                             release_out,
  output logic [1:0]                       release_epoch,
  input  logic [ROWS-1:0][COLUMNS-1:0]     reload_done,
  input  logic [ROWS-1:0][3:0]             row_live,
  input  logic [ROWS-1:0]                  row_error
);

  logic       set_pending;
  logic       release_fire;
  logic [3:0] ingress_live_q;
  logic [3:0] egress_live_q;
  logic [3:0] live_next;
  logic       three_live;

  // ==========================================================================
  // One outstanding packet per tile
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tile_busy <= '0;
    end else begin
      tile_busy <= (tile_busy & ~reload_done) | header_sent;
    end
  end

  // ==========================================================================
  // Epoch release
  // ==========================================================================

  // Every packet of the set has been sent once set_sent pulses, so the set
  // is applied when no tile is busy.
  assign release_fire = set_pending & ~(|tile_busy);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      set_pending   <= 1'b0;
      release_out   <= 1'b0;
      release_epoch <= '0;
    end else begin
      if (set_sent) begin
        set_pending <= 1'b1;
      end else if (release_fire) begin
        set_pending <= 1'b0;
      end
      release_out <= release_fire;
      if (release_fire) begin
        release_epoch <= epoch;
      end
    end
  end

  assign set_released = release_out;

  // ==========================================================================
  // Live tags and error
  // ==========================================================================

  // Tile reports pass the tile's register and the row register. Lane reports
  // pass their unit's register and the one here, so every report is two
  // cycles behind its state when it is merged.
  always_comb begin
    live_next = ingress_live_q | egress_live_q;
    for (int r = 0; r < ROWS; r++) begin
      live_next = live_next | row_live[r];
    end
  end

  assign three_live = (array_live[0] & array_live[1] & array_live[2])
                    | (array_live[0] & array_live[1] & array_live[3])
                    | (array_live[0] & array_live[2] & array_live[3])
                    | (array_live[1] & array_live[2] & array_live[3]);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ingress_live_q <= '0;
      egress_live_q  <= '0;
      array_live     <= '0;
      array_error    <= 1'b0;
    end else begin
      ingress_live_q <= ingress_live;
      egress_live_q  <= egress_live;
      array_live     <= live_next;
      array_error    <= array_error | three_live | (|row_error);
    end
  end

endmodule
