// ============================================================================
// stream_egress.sv : beat packing from four lanes, AXI4-Stream master
// ============================================================================

module stream_egress
  import cgra_pkg::*;
#(
  parameter int ROWS       = 4,
  parameter int FIFO_DEPTH = 8
) (
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         stream_clk,
  input  logic                         stream_rst_n,
  input  logic                         stream_sync_rst_n,
  input  logic                         crossing_rst_n,
  input  logic                         crossing_sync_rst_n,
  input  logic                         scan_en,

  // Lanes from the east tiles
  input  logic [ROWS-1:0][FLIT_W-1:0]  lane_flit,
  input  logic [ROWS-1:0]              lane_valid,
  output logic [ROWS-1:0]              lane_credit,

  // Controller
  input  logic                         array_error,
  output logic [3:0]                   live_tags,

  // AXI4-Stream master
  output logic [ROWS*DATA_W-1:0]       m_axis_tdata,
  output logic [ROWS*4-1:0]            m_axis_tkeep,
  output logic [ROWS+2:0]              m_axis_tuser,
  output logic                         m_axis_tlast,
  output logic                         m_axis_tvalid,
  input  logic                         m_axis_tready
);

  localparam int BEAT_W = ROWS * DATA_W + 2 * ROWS + 2;
  localparam int LANE_W = $clog2(ROWS);

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [ROWS-1:0]              head_valid;
  logic [ROWS-1:0][DATA_W-1:0]  head_data;
  logic [ROWS-1:0][1:0]         head_tag;
  logic [ROWS-1:0]              head_end;
  logic [ROWS-1:0]              lane_pop;
  logic [ROWS-1:0][3:0]         lane_live;

  for (genvar r = 0; r < ROWS; r++) begin : g_lane
    egress_lane u_lane (
      .core_clk   (core_clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .flit_in    (lane_flit[r]),
      .valid_in   (lane_valid[r]),
      .credit_out (lane_credit[r]),
      .head_valid (head_valid[r]),
      .head_data  (head_data[r]),
      .head_tag   (head_tag[r]),
      .head_end   (head_end[r]),
      .pop        (lane_pop[r]),
      .live_tags  (lane_live[r])
    );
  end

  // ==========================================================================
  // Beat packer
  // ==========================================================================

  logic [LANE_W-1:0]      priority_lane;
  logic [LANE_W-1:0]      setter;
  logic [1:0]             beat_tag;
  logic [ROWS-1:0]        take;
  logic                   pack_go;
  logic                   pack_valid;
  logic                   pack_clk;
  logic [ROWS*DATA_W-1:0] pack_data;
  logic [ROWS-1:0]        pack_keep;
  logic [ROWS-1:0]        pack_end;
  logic [1:0]             pack_tag;
  logic [ROWS*DATA_W-1:0] next_data;
  logic                   write_full;

  // The first lane with a head, counting from priority_lane, sets the tag
  always_comb begin
    setter = priority_lane;
    for (int k = ROWS - 1; k >= 0; k--) begin
      if (head_valid[LANE_W'(priority_lane + LANE_W'(k))]) begin
        setter = LANE_W'(priority_lane + LANE_W'(k));
      end
    end
  end

  assign beat_tag = head_tag[setter];
  assign pack_go  = (|head_valid) & (~pack_valid | ~write_full);

  for (genvar r = 0; r < ROWS; r++) begin : g_take
    assign take[r]                       = head_valid[r] & (head_tag[r] == beat_tag);
    assign lane_pop[r]                   = pack_go & take[r];
    assign next_data[DATA_W*r +: DATA_W] = head_end[r] ? '0 : head_data[r];
  end

  clock_gate u_pack_gate (
    .clk         (core_clk),
    .enable      (pack_go),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pack_data <= next_data;
    pack_keep <= take & ~head_end;
    pack_end  <= take & head_end;
    pack_tag  <= beat_tag;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pack_valid    <= 1'b0;
      priority_lane <= '0;
    end else begin
      if (pack_go) begin
        pack_valid    <= 1'b1;
        priority_lane <= setter + LANE_W'(1);
      end else if (!write_full) begin
        pack_valid    <= 1'b0;
      end
    end
  end

  // Live tags, registered here and in the controller like a tile's report
  logic [3:0] lanes_live;

  always_comb begin
    lanes_live = '0;
    for (int r = 0; r < ROWS; r++) begin
      lanes_live = lanes_live | lane_live[r];
    end
    if (pack_valid) begin
      lanes_live[pack_tag] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      live_tags <= '0;
    end else begin
      live_tags <= lanes_live;
    end
  end

  // ==========================================================================
  // Clock crossing
  // ==========================================================================

  logic              read_valid;
  logic              read_ready;
  logic [BEAT_W-1:0] read_beat;

  async_fifo #(
    .WIDTH (BEAT_W),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .scan_en          (scan_en),
    .write_clk        (core_clk),
    .write_rst_n      (core_rst_n),
    .write_valid      (pack_valid),
    .write_data       ({pack_tag, pack_end, pack_keep, pack_data}),
    .write_full       (write_full),
    .write_used       (),
    .read_clk         (stream_clk),
    .read_rst_n       (crossing_rst_n),
    .read_ready       (read_ready),
    .read_valid       (read_valid),
    .read_data        (read_beat)
  );

  // ==========================================================================
  // Stream side
  // ==========================================================================

  logic                   error_sync;
  logic                   out_valid;
  logic                   out_clk;
  logic [ROWS*DATA_W-1:0] out_data;
  logic [ROWS-1:0]        out_keep;
  logic [ROWS-1:0]        out_end;
  logic [1:0]             out_tag;
  logic                   out_error;
  logic                   out_last;
  logic                   out_free;
  logic                   crossing_ready;
  logic                   packet_open;
  logic                   packet_open_next;
  logic                   close_pending;
  logic                   close_now;
  logic                   load_null;
  logic                   load_beat;

  sync_cell #(
    .WIDTH (1)
  ) u_error_sync (
    .clk      (stream_clk),
    .rst_n    (crossing_sync_rst_n),
    .data_in  (array_error),
    .data_out (error_sync)
  );

  // A core reset leaves the presented beat in place. Once it is taken, an
  // open packet is closed by one null beat before any new beat. The
  // synchronizer output stops loads at once, because the registered reset
  // arrives one cycle late.
  assign out_free         = ~out_valid | m_axis_tready;
  assign packet_open_next = (out_valid & m_axis_tready) ? ~out_last : packet_open;
  assign crossing_ready   = crossing_sync_rst_n & crossing_rst_n;
  assign close_now        = close_pending & crossing_ready;
  assign load_null        = out_free & close_now & packet_open_next;
  assign load_beat        = out_free & ~close_now & crossing_ready & read_valid;
  assign read_ready       = load_beat;

  always_ff @(posedge stream_clk) begin
    if (!stream_rst_n) begin
      packet_open   <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      packet_open <= packet_open_next;
      if (!crossing_rst_n) begin
        close_pending <= 1'b1;
      end else if (out_free) begin
        close_pending <= 1'b0;
      end
    end
  end

  clock_gate u_out_gate (
    .clk         (stream_clk),
    .enable      (load_beat),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= read_beat[ROWS*DATA_W-1:0];
  end

  always_ff @(posedge stream_clk) begin
    if (!stream_rst_n) begin
      out_valid <= 1'b0;
      out_keep  <= '0;
      out_end   <= '0;
      out_tag   <= '0;
      out_error <= 1'b0;
      out_last  <= 1'b0;
    end else if (out_free) begin
      out_valid <= load_null | load_beat;
      if (load_beat) begin
        {out_tag, out_end, out_keep} <= read_beat[BEAT_W-1:ROWS*DATA_W];
        out_error <= error_sync;
        out_last  <= |read_beat[ROWS*DATA_W+ROWS +: ROWS];
      end else begin
        out_keep  <= '0;
        out_end   <= '0;
        out_tag   <= '0;
        out_error <= 1'b0;
        out_last  <= load_null;
      end
    end
  end

  assign m_axis_tvalid = out_valid & stream_sync_rst_n;
  assign m_axis_tdata  = out_data;
  assign m_axis_tlast  = out_last;
  assign m_axis_tuser  = {out_error, out_tag, out_end};

  for (genvar r = 0; r < ROWS; r++) begin : g_keep
    assign m_axis_tkeep[4*r +: 4] = {4{out_keep[r]}};
  end

endmodule
