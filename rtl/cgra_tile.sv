// ============================================================================
// cgra_tile.sv : tile top with switch, PEs and configuration
// ============================================================================

module cgra_tile
  import cgra_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [35:0] mesh_north_flit_in,
  input  logic        mesh_north_valid_in,
  output logic        mesh_north_credit_out,
  output logic [35:0] mesh_north_flit_out,
  output logic        mesh_north_valid_out,
  input  logic        mesh_north_credit_in,

  input  logic [35:0] mesh_east_flit_in,
  input  logic        mesh_east_valid_in,
  output logic        mesh_east_credit_out,
  output logic [35:0] mesh_east_flit_out,
  output logic        mesh_east_valid_out,
  input  logic        mesh_east_credit_in,

  input  logic [35:0] mesh_south_flit_in,
  input  logic        mesh_south_valid_in,
  output logic        mesh_south_credit_out,
  output logic [35:0] mesh_south_flit_out,
  output logic        mesh_south_valid_out,
  input  logic        mesh_south_credit_in,

  input  logic [35:0] mesh_west_flit_in,
  input  logic        mesh_west_valid_in,
  output logic        mesh_west_credit_out,
  output logic [35:0] mesh_west_flit_out,
  output logic        mesh_west_valid_out,
  input  logic        mesh_west_credit_in,

  input  logic        sideband_release,
  input  logic [1:0]  sideband_epoch,
  output logic        sideband_reload_done,
  output logic [3:0]  sideband_live_tags,
  output logic        sideband_error,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // ==========================================================================
  // Reset and sideband inputs
  // ==========================================================================

  logic       rst_n;
  logic       release_valid;
  logic [1:0] release_epoch;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_epoch <= '0;
    end else begin
      release_valid <= sideband_release;
      release_epoch <= sideband_epoch;
    end
  end

  // ==========================================================================
  // Mesh ports by direction
  // ==========================================================================

  logic [NEIGHBORS-1:0][35:0] mesh_flit_in;
  logic [NEIGHBORS-1:0]       mesh_valid_in;
  logic [NEIGHBORS-1:0]       mesh_credit_out;
  logic [NEIGHBORS-1:0][35:0] mesh_flit_out;
  logic [NEIGHBORS-1:0]       mesh_valid_out;
  logic [NEIGHBORS-1:0]       mesh_credit_in;

  assign mesh_flit_in[DIR_NORTH]  = mesh_north_flit_in;
  assign mesh_flit_in[DIR_EAST]   = mesh_east_flit_in;
  assign mesh_flit_in[DIR_SOUTH]  = mesh_south_flit_in;
  assign mesh_flit_in[DIR_WEST]   = mesh_west_flit_in;

  assign mesh_valid_in[DIR_NORTH] = mesh_north_valid_in;
  assign mesh_valid_in[DIR_EAST]  = mesh_east_valid_in;
  assign mesh_valid_in[DIR_SOUTH] = mesh_south_valid_in;
  assign mesh_valid_in[DIR_WEST]  = mesh_west_valid_in;

  assign mesh_credit_in[DIR_NORTH] = mesh_north_credit_in;
  assign mesh_credit_in[DIR_EAST]  = mesh_east_credit_in;
  assign mesh_credit_in[DIR_SOUTH] = mesh_south_credit_in;
  assign mesh_credit_in[DIR_WEST]  = mesh_west_credit_in;

  assign mesh_north_flit_out   = mesh_flit_out[DIR_NORTH];
  assign mesh_east_flit_out    = mesh_flit_out[DIR_EAST];
  assign mesh_south_flit_out   = mesh_flit_out[DIR_SOUTH];
  assign mesh_west_flit_out    = mesh_flit_out[DIR_WEST];

  assign mesh_north_valid_out  = mesh_valid_out[DIR_NORTH];
  assign mesh_east_valid_out   = mesh_valid_out[DIR_EAST];
  assign mesh_south_valid_out  = mesh_valid_out[DIR_SOUTH];
  assign mesh_west_valid_out   = mesh_valid_out[DIR_WEST];

  assign mesh_north_credit_out = mesh_credit_out[DIR_NORTH];
  assign mesh_east_credit_out  = mesh_credit_out[DIR_EAST];
  assign mesh_south_credit_out = mesh_credit_out[DIR_SOUTH];
  assign mesh_west_credit_out  = mesh_credit_out[DIR_WEST];

  // ==========================================================================
  // Switch
  // ==========================================================================

  logic [PES-1:0]             pe_port_valid;
  logic [PES-1:0][2:0]        pe_port_src;
  logic [PES-1:0]             pe_port_end;
  logic [PES-1:0][1:0]        pe_port_tag;
  logic [PES-1:0][31:0]       pe_port_data;
  logic [PES-1:0][7:0]        pe_port_ready;
  logic [PES-1:0][7:0]        pe_port_ready_pair;
  logic [PES-1:0]             pe_port_end_ready;
  logic [PES-1:0]             pe_result_valid;
  logic [PES-1:0][35:0]       pe_result_flit;
  logic [PES-1:0][7:0]        pe_result_mask;
  logic [PES-1:0]             pe_result_pop;
  logic [PES-1:0][7:0]        pe_route_union;
  logic [PES-1:0][7:0]        pe_held_route;
  logic                       cfg_valid;
  logic [35:0]                cfg_flit;
  logic                       route_write;
  logic [31:0]                route_masks;
  logic [31:0]                route_table;
  logic                       switch_hold;
  logic [1:0]                 switch_hold_tag;
  logic [PORTS-1:0][1:0]      source_epoch;
  logic                       epoch_set;
  logic [PORTS-1:0]           epoch_set_mask;
  logic [1:0]                 epoch_set_tag;
  logic [3:0]                 switch_live_tags;
  logic                       switch_error;

  cgra_switch u_switch (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .mesh_flit_in       (mesh_flit_in),
    .mesh_valid_in      (mesh_valid_in),
    .mesh_credit_out    (mesh_credit_out),
    .mesh_flit_out      (mesh_flit_out),
    .mesh_valid_out     (mesh_valid_out),
    .mesh_credit_in     (mesh_credit_in),
    .pe_port_valid      (pe_port_valid),
    .pe_port_src        (pe_port_src),
    .pe_port_end        (pe_port_end),
    .pe_port_tag        (pe_port_tag),
    .pe_port_data       (pe_port_data),
    .pe_port_ready      (pe_port_ready),
    .pe_port_ready_pair (pe_port_ready_pair),
    .pe_port_end_ready  (pe_port_end_ready),
    .pe_result_valid    (pe_result_valid),
    .pe_result_flit     (pe_result_flit),
    .pe_result_mask     (pe_result_mask),
    .pe_result_pop      (pe_result_pop),
    .pe_route_union     (pe_route_union),
    .pe_held_route      (pe_held_route),
    .cfg_valid          (cfg_valid),
    .cfg_flit           (cfg_flit),
    .route_write        (route_write),
    .route_masks        (route_masks),
    .route_table        (route_table),
    .switch_hold        (switch_hold),
    .switch_hold_tag    (switch_hold_tag),
    .release_valid      (release_valid),
    .release_epoch      (release_epoch),
    .source_epoch       (source_epoch),
    .epoch_set          (epoch_set),
    .epoch_set_mask     (epoch_set_mask),
    .epoch_set_tag      (epoch_set_tag),
    .live_tags          (switch_live_tags),
    .error              (switch_error)
  );

  // ==========================================================================
  // Configuration unit
  // ==========================================================================

  logic [PES-1:0]        pe_hold;
  logic [PES-1:0][1:0]   pe_hold_tag;
  logic [PES-1:0]        pe_header;
  logic [PES-1:0]        pe_drained;
  logic [PES-1:0]        pe_write;
  logic [SLOT_W-1:0]     write_slot;
  logic [INSTR_W-1:0]    write_data;
  logic [PES-1:0]        pe_commit;
  logic                  reload_done;
  logic                  config_error;

  cgra_config u_config (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid),
    .cfg_flit        (cfg_flit),
    .pe_hold         (pe_hold),
    .pe_hold_tag     (pe_hold_tag),
    .pe_header       (pe_header),
    .pe_drained      (pe_drained),
    .pe_write        (pe_write),
    .write_slot      (write_slot),
    .write_data      (write_data),
    .pe_commit       (pe_commit),
    .switch_hold     (switch_hold),
    .switch_hold_tag (switch_hold_tag),
    .route_write     (route_write),
    .route_masks     (route_masks),
    .route_table     (route_table),
    .source_epoch    (source_epoch),
    .epoch_set       (epoch_set),
    .epoch_set_mask  (epoch_set_mask),
    .epoch_set_tag   (epoch_set_tag),
    .release_valid   (release_valid),
    .release_epoch   (release_epoch),
    .reload_done     (reload_done),
    .error           (config_error)
  );

  // ==========================================================================
  // Processing elements
  // ==========================================================================

  logic [PES-1:0][3:0] pe_live_tags;

  for (genvar p = 0; p < PES; p++) begin : g_pe
    cgra_pe u_pe (
      .core_clk        (core_clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .port_valid      (pe_port_valid[p]),
      .port_src        (pe_port_src[p]),
      .port_end        (pe_port_end[p]),
      .port_tag        (pe_port_tag[p]),
      .port_data       (pe_port_data[p]),
      .port_ready      (pe_port_ready[p]),
      .port_ready_pair (pe_port_ready_pair[p]),
      .port_end_ready  (pe_port_end_ready[p]),
      .result_valid    (pe_result_valid[p]),
      .result_flit     (pe_result_flit[p]),
      .result_mask     (pe_result_mask[p]),
      .result_pop      (pe_result_pop[p]),
      .route_union     (pe_route_union[p]),
      .held_route      (pe_held_route[p]),
      .cfg_hold        (pe_hold[p]),
      .cfg_tag         (pe_hold_tag[p]),
      .cfg_header      (pe_header[p]),
      .cfg_drained     (pe_drained[p]),
      .cfg_write       (pe_write[p]),
      .cfg_slot        (write_slot),
      .cfg_data        (write_data),
      .cfg_commit      (pe_commit[p]),
      .live_tags       (pe_live_tags[p])
    );
  end

  // ==========================================================================
  // Sideband outputs
  // ==========================================================================

  logic [3:0] live_tags;

  always_comb begin
    live_tags = switch_live_tags;
    for (int p = 0; p < PES; p++) begin
      live_tags = live_tags | pe_live_tags[p];
    end
  end

  // The switch's error is registered before it joins the sticky flag,
  // because it gathers the overflow registers of the four edge buffers and
  // the misplaced-configuration decode from across the tile.
  logic switch_error_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      switch_error_q       <= 1'b0;
      sideband_reload_done <= 1'b0;
      sideband_live_tags   <= '0;
      sideband_error       <= 1'b0;
    end else begin
      switch_error_q       <= switch_error;
      sideband_reload_done <= reload_done;
      sideband_live_tags   <= live_tags;
      sideband_error       <= sideband_error | switch_error_q | config_error;
    end
  end

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
