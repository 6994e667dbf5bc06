// ============================================================================
// cgra_array.sv : array top with tiles, stream ports and controller
// ============================================================================

module cgra_array
  import cgra_pkg::*;
(
  input  logic         core_clk,
  input  logic         stream_clk,
  input  logic         core_rst_n,
  input  logic         stream_rst_n,

  // AXI4-Stream ingress
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // AXI4-Stream egress
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic [6:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // Scan
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int ROWS    = 4;
  localparam int COLUMNS = 2;
  localparam int CHAINS  = 4;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // A stream reset restarts both domains, so the core domain and both FIFO
  // sides synchronize the AND of the two reset pins.
  logic       domain_rst_n;
  logic       core_sync_rst_n;
  logic       stream_sync_rst_n;
  logic       crossing_sync_rst_n;
  logic       core_reset;
  logic [2:0] unit_reset;
  logic       stream_reset;
  logic       crossing_reset;

  assign domain_rst_n = core_rst_n & stream_rst_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (domain_rst_n),
    .rst_out_n (core_sync_rst_n)
  );

  reset_sync u_stream_reset (
    .clk       (stream_clk),
    .rst_in_n  (stream_rst_n),
    .rst_out_n (stream_sync_rst_n)
  );

  reset_sync u_crossing_reset (
    .clk       (stream_clk),
    .rst_in_n  (domain_rst_n),
    .rst_out_n (crossing_sync_rst_n)
  );

  // The array's core units leave reset one cycle after the tiles
  always_ff @(posedge core_clk) begin
    core_reset <= core_sync_rst_n;
    unit_reset <= {unit_reset[1:0], core_reset};
  end

  always_ff @(posedge stream_clk) begin
    stream_reset   <= stream_sync_rst_n;
    crossing_reset <= crossing_sync_rst_n;
  end

  // ==========================================================================
  // Tiles and mesh
  // ==========================================================================

  logic [ROWS-1:0][COLUMNS-1:0][NEIGHBORS-1:0][FLIT_W-1:0] flit_out;
  logic [ROWS-1:0][COLUMNS-1:0][NEIGHBORS-1:0]             valid_out;
  logic [ROWS-1:0][COLUMNS-1:0][NEIGHBORS-1:0]             credit_out;
  logic [ROWS-1:0][COLUMNS-1:0][NEIGHBORS-1:0][FLIT_W-1:0] flit_in;
  logic [ROWS-1:0][COLUMNS-1:0][NEIGHBORS-1:0]             valid_in;
  logic [ROWS-1:0][COLUMNS-1:0][NEIGHBORS-1:0]             credit_in;

  logic [ROWS-1:0][COLUMNS-1:0][CHAINS-1:0]                tile_scan_in;
  logic [ROWS-1:0][COLUMNS-1:0][CHAINS-1:0]                tile_scan_out;
  logic [ROWS-1:0][COLUMNS-1:0]                            tile_reload_done;
  logic [ROWS-1:0][COLUMNS-1:0][3:0]                       tile_live_tags;
  logic [ROWS-1:0][COLUMNS-1:0]                            tile_error;
  logic [ROWS-1:0]                                         tile_rst_n;
  logic [ROWS-1:0]                                         tile_release;
  logic [ROWS-1:0][1:0]                                    tile_epoch;

  // Edge lanes
  logic [ROWS-1:0][FLIT_W-1:0]  ingress_flit;
  logic [ROWS-1:0]              ingress_valid;
  logic [ROWS-1:0]              lane_west_credit;
  logic [ROWS-1:0][FLIT_W-1:0]  lane_east_flit;
  logic [ROWS-1:0]              lane_east_valid;
  logic [ROWS-1:0]              egress_credit;

  // Controller
  logic [ROWS-1:0][COLUMNS-1:0] row_reload_done;
  logic [ROWS-1:0][3:0]         row_live;
  logic [ROWS-1:0]              row_error;
  logic                         release_out;
  logic [1:0]                   release_epoch;
  logic [ROWS-1:0][COLUMNS-1:0] tile_busy;
  logic [ROWS-1:0][COLUMNS-1:0] header_sent;
  logic                         set_sent;
  logic                         set_released;
  logic [1:0]                   epoch;
  logic [3:0]                   array_live;
  logic [3:0]                   ingress_live;
  logic [3:0]                   egress_live;
  logic                         array_error;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar c = 0; c < COLUMNS; c++) begin : g_col

      // North edge
      if (r == 0) begin : g_north_tie
        assign flit_in[r][c][DIR_NORTH]   = '0;
        assign valid_in[r][c][DIR_NORTH]  = 1'b0;
        assign credit_in[r][c][DIR_NORTH] = 1'b0;
      end else begin : g_north
        assign flit_in[r][c][DIR_NORTH]   = flit_out[r-1][c][DIR_SOUTH];
        assign valid_in[r][c][DIR_NORTH]  = valid_out[r-1][c][DIR_SOUTH];
        assign credit_in[r][c][DIR_NORTH] = credit_out[r-1][c][DIR_SOUTH];
      end

      // South edge
      if (r == ROWS - 1) begin : g_south_tie
        assign flit_in[r][c][DIR_SOUTH]   = '0;
        assign valid_in[r][c][DIR_SOUTH]  = 1'b0;
        assign credit_in[r][c][DIR_SOUTH] = 1'b0;
      end else begin : g_south
        assign flit_in[r][c][DIR_SOUTH]   = flit_out[r+1][c][DIR_NORTH];
        assign valid_in[r][c][DIR_SOUTH]  = valid_out[r+1][c][DIR_NORTH];
        assign credit_in[r][c][DIR_SOUTH] = credit_out[r+1][c][DIR_NORTH];
      end

      // West edge: ingress lane r feeds column 0
      if (c == 0) begin : g_west_ingress
        assign flit_in[r][c][DIR_WEST]   = ingress_flit[r];
        assign valid_in[r][c][DIR_WEST]  = ingress_valid[r];
        assign credit_in[r][c][DIR_WEST] = 1'b0;
      end else begin : g_west
        assign flit_in[r][c][DIR_WEST]   = flit_out[r][c-1][DIR_EAST];
        assign valid_in[r][c][DIR_WEST]  = valid_out[r][c-1][DIR_EAST];
        assign credit_in[r][c][DIR_WEST] = credit_out[r][c-1][DIR_EAST];
      end

      // East edge: column 1 feeds egress lane r
      if (c == COLUMNS - 1) begin : g_east_egress
        assign flit_in[r][c][DIR_EAST]   = '0;
        assign valid_in[r][c][DIR_EAST]  = 1'b0;
        assign credit_in[r][c][DIR_EAST] = egress_credit[r];
      end else begin : g_east
        assign flit_in[r][c][DIR_EAST]   = flit_out[r][c+1][DIR_WEST];
        assign valid_in[r][c][DIR_EAST]  = valid_out[r][c+1][DIR_WEST];
        assign credit_in[r][c][DIR_EAST] = credit_out[r][c+1][DIR_WEST];
      end

      // Core chain c*4+k runs down column c through tile chain k
      if (r == 0) begin : g_scan_head
        assign tile_scan_in[r][c] = scan_in[CHAINS*c +: CHAINS];
      end else begin : g_scan_link
        assign tile_scan_in[r][c] = tile_scan_out[r-1][c];
      end

      cgra_tile u_tile (
        .core_clk             (core_clk),
        .core_rst_n           (tile_rst_n[r]),
        .mesh_north_flit_in   (flit_in[r][c][DIR_NORTH]),
        .mesh_north_valid_in  (valid_in[r][c][DIR_NORTH]),
        .mesh_north_credit_out(credit_out[r][c][DIR_NORTH]),
        .mesh_north_flit_out  (flit_out[r][c][DIR_NORTH]),
        .mesh_north_valid_out (valid_out[r][c][DIR_NORTH]),
        .mesh_north_credit_in (credit_in[r][c][DIR_NORTH]),
        .mesh_east_flit_in    (flit_in[r][c][DIR_EAST]),
        .mesh_east_valid_in   (valid_in[r][c][DIR_EAST]),
        .mesh_east_credit_out (credit_out[r][c][DIR_EAST]),
        .mesh_east_flit_out   (flit_out[r][c][DIR_EAST]),
        .mesh_east_valid_out  (valid_out[r][c][DIR_EAST]),
        .mesh_east_credit_in  (credit_in[r][c][DIR_EAST]),
        .mesh_south_flit_in   (flit_in[r][c][DIR_SOUTH]),
        .mesh_south_valid_in  (valid_in[r][c][DIR_SOUTH]),
        .mesh_south_credit_out(credit_out[r][c][DIR_SOUTH]),
        .mesh_south_flit_out  (flit_out[r][c][DIR_SOUTH]),
        .mesh_south_valid_out (valid_out[r][c][DIR_SOUTH]),
        .mesh_south_credit_in (credit_in[r][c][DIR_SOUTH]),
        .mesh_west_flit_in    (flit_in[r][c][DIR_WEST]),
        .mesh_west_valid_in   (valid_in[r][c][DIR_WEST]),
        .mesh_west_credit_out (credit_out[r][c][DIR_WEST]),
        .mesh_west_flit_out   (flit_out[r][c][DIR_WEST]),
        .mesh_west_valid_out  (valid_out[r][c][DIR_WEST]),
        .mesh_west_credit_in  (credit_in[r][c][DIR_WEST]),
        .sideband_release     (tile_release[r]),
        .sideband_epoch       (tile_epoch[r]),
        .sideband_reload_done (tile_reload_done[r][c]),
        .sideband_live_tags   (tile_live_tags[r][c]),
        .sideband_error       (tile_error[r][c]),
        .scan_en              (scan_en),
        .scan_in              (tile_scan_in[r][c]),
        .scan_out             (tile_scan_out[r][c])
      );
    end

    // Row registers, placed beside the row
    controller_row #(
      .COLUMNS (COLUMNS)
    ) u_row (
      .core_clk         (core_clk),
      .reset_in_n       (core_reset),
      .release_in       (release_out),
      .epoch_in         (release_epoch),
      .reload_done      (row_reload_done[r]),
      .live_tags        (row_live[r]),
      .error            (row_error[r]),
      .tile_rst_n       (tile_rst_n[r]),
      .tile_release     (tile_release[r]),
      .tile_epoch       (tile_epoch[r]),
      .tile_reload_done (tile_reload_done[r]),
      .tile_live_tags   (tile_live_tags[r]),
      .tile_error       (tile_error[r])
    );
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_scan_tail
    assign scan_out[CHAINS*c +: CHAINS] = tile_scan_out[ROWS-1][c];
  end

  // The stream-domain chain is stitched after synthesis
  assign scan_out[8] = 1'b0;

  // ==========================================================================
  // Ingress, egress and controller
  // ==========================================================================

  stream_ingress #(
    .ROWS (ROWS)
  ) u_ingress (
    .core_clk            (core_clk),
    .core_rst_n          (unit_reset[2]),
    .stream_clk          (stream_clk),
    .stream_rst_n        (stream_reset),
    .crossing_rst_n      (crossing_reset),
    .crossing_sync_rst_n (crossing_sync_rst_n),
    .scan_en             (scan_en),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tkeep        (s_axis_tkeep),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .lane_flit           (ingress_flit),
    .lane_valid          (ingress_valid),
    .lane_credit         (lane_west_credit),
    .tile_busy           (tile_busy),
    .header_sent         (header_sent),
    .set_sent            (set_sent),
    .set_released        (set_released),
    .epoch               (epoch),
    .array_live          (array_live),
    .live_tags           (ingress_live)
  );

  stream_egress #(
    .ROWS (ROWS)
  ) u_egress (
    .core_clk            (core_clk),
    .core_rst_n          (unit_reset[2]),
    .stream_clk          (stream_clk),
    .stream_rst_n        (stream_reset),
    .stream_sync_rst_n   (stream_sync_rst_n),
    .crossing_rst_n      (crossing_reset),
    .crossing_sync_rst_n (crossing_sync_rst_n),
    .scan_en             (scan_en),
    .lane_flit           (lane_east_flit),
    .lane_valid          (lane_east_valid),
    .lane_credit         (egress_credit),
    .array_error         (array_error),
    .live_tags           (egress_live),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tkeep        (m_axis_tkeep),
    .m_axis_tuser        (m_axis_tuser),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready)
  );

  epoch_controller #(
    .ROWS    (ROWS),
    .COLUMNS (COLUMNS)
  ) u_controller (
    .core_clk      (core_clk),
    .rst_n         (unit_reset[2]),
    .epoch         (epoch),
    .header_sent   (header_sent),
    .set_sent      (set_sent),
    .set_released  (set_released),
    .tile_busy     (tile_busy),
    .ingress_live  (ingress_live),
    .array_live    (array_live),
    .egress_live   (egress_live),
    .array_error   (array_error),
    .release_out   (release_out),
    .release_epoch (release_epoch),
    .reload_done   (row_reload_done),
    .row_live      (row_live),
    .row_error     (row_error)
  );

  // Edge lanes
  for (genvar r = 0; r < ROWS; r++) begin : g_edge
    assign lane_west_credit[r] = credit_out[r][0][DIR_WEST];
    assign lane_east_flit[r]   = flit_out[r][COLUMNS-1][DIR_EAST];
    assign lane_east_valid[r]  = valid_out[r][COLUMNS-1][DIR_EAST];
  end

endmodule
