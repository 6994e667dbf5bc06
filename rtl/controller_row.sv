// ============================================================================
// controller_row.sv : sideband and reset registers beside one tile row
// ============================================================================

module controller_row #(
  parameter int COLUMNS = 2
) (
  input  logic                    core_clk,
  input  logic                    reset_in_n,

  // From and to the controller
  input  logic                    release_in,
  input  logic [1:0]              epoch_in,
  output logic [COLUMNS-1:0]      reload_done,
  output logic [3:0]              live_tags,
  output logic                    error,

  // From and to the tiles of the row
  output logic                    tile_rst_n,
  output logic                    tile_release,
  output logic [1:0]              tile_epoch,
  input  logic [COLUMNS-1:0]      tile_reload_done,
  input  logic [COLUMNS-1:0][3:0] tile_live_tags,
  input  logic [COLUMNS-1:0]      tile_error
);

  logic [3:0] row_live;

  always_ff @(posedge core_clk) begin
    tile_rst_n <= reset_in_n;
  end

  always_comb begin
    row_live = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      row_live = row_live | tile_live_tags[c];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!tile_rst_n) begin
      tile_release <= 1'b0;
      tile_epoch   <= '0;
      reload_done  <= '0;
      live_tags    <= '0;
      error        <= 1'b0;
    end else begin
      tile_release <= release_in;
      tile_epoch   <= epoch_in;
      reload_done  <= tile_reload_done;
      live_tags    <= row_live;
      error        <= |tile_error;
    end
  end

endmodule
