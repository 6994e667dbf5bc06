// ============================================================================
// stream_ingress.sv : AXI4-Stream slave, beat split into four lanes
// ============================================================================

module stream_ingress
  import cgra_pkg::*;
#(
  parameter int ROWS       = 4,
  parameter int FIFO_DEPTH = 8
) (
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         stream_clk,
  input  logic                         stream_rst_n,
  input  logic                         crossing_rst_n,
  input  logic                         crossing_sync_rst_n,
  input  logic                         scan_en,

  // AXI4-Stream slave
  input  logic [ROWS*DATA_W-1:0]       s_axis_tdata,
  input  logic [ROWS*4-1:0]            s_axis_tkeep,
  input  logic                         s_axis_tuser,
  input  logic                         s_axis_tlast,
  input  logic                         s_axis_tvalid,
  output logic                         s_axis_tready,

  // Lanes to the west tiles
  output logic [ROWS-1:0][FLIT_W-1:0]  lane_flit,
  output logic [ROWS-1:0]              lane_valid,
  input  logic [ROWS-1:0]              lane_credit,

  // Controller
  input  logic [ROWS-1:0][1:0]         tile_busy,
  output logic [ROWS-1:0][1:0]         header_sent,
  output logic                         set_sent,
  input  logic                         set_released,
  output logic [1:0]                   epoch,
  input  logic [3:0]                   array_live,
  output logic [3:0]                   live_tags
);

  localparam int BEAT_W    = ROWS * DATA_W + ROWS + 2;
  localparam int FIFO_ADDR = $clog2(FIFO_DEPTH);

  // ==========================================================================
  // Stream side
  // ==========================================================================

  logic [ROWS*DATA_W-1:0] in_data;
  logic [ROWS*4-1:0]      in_keep;
  logic                   in_user;
  logic                   in_last;
  logic                   in_valid;
  logic                   tready;
  logic [ROWS-1:0]        in_present;
  logic                   in_config;
  logic                   packet_open;
  logic                   packet_open_next;
  logic                   packet_config;
  logic                   discard;
  logic [FIFO_ADDR:0]     write_used;
  logic                   write_full;
  logic [BEAT_W-1:0]      write_beat;

  // Boundary registers. tready also drops at once with either reset.
  assign s_axis_tready = tready & crossing_sync_rst_n;

  always_ff @(posedge stream_clk) begin
    in_data <= s_axis_tdata;
    in_keep <= s_axis_tkeep;
    in_user <= s_axis_tuser;
    in_last <= s_axis_tlast;
  end

  always_ff @(posedge stream_clk) begin
    if (!stream_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  // tready is registered, so it reserves a slot for the beat in the input
  // register and for one more beat that may be taken this cycle.
  always_ff @(posedge stream_clk) begin
    if (!crossing_rst_n) begin
      tready <= 1'b0;
    end else begin
      tready <= (write_used + (FIFO_ADDR+1)'(in_valid) + (FIFO_ADDR+1)'(tready)) < (FIFO_ADDR+1)'(FIFO_DEPTH);
    end
  end

  // Lane presence
  for (genvar r = 0; r < ROWS; r++) begin : g_present
    assign in_present[r] = &in_keep[4*r +: 4];
  end

  // Packet kind and the discard rule across a core reset
  assign packet_open_next = in_valid ? ~in_last : packet_open;
  assign in_config        = packet_open ? packet_config : in_user;

  always_ff @(posedge stream_clk) begin
    if (!stream_rst_n) begin
      packet_open   <= 1'b0;
      packet_config <= 1'b0;
      discard       <= 1'b0;
    end else begin
      packet_open <= packet_open_next;
      if (in_valid) begin
        packet_config <= in_config;
      end
      if (!crossing_rst_n) begin
        discard <= packet_open_next;
      end else if (in_valid & in_last) begin
        discard <= 1'b0;
      end
    end
  end

  assign write_beat = {in_config, in_last, in_present, in_data};

  // tready reserves the slot, so the FIFO is never written while full
  always_ff @(posedge stream_clk) begin
    if (stream_rst_n & crossing_rst_n) begin
      assert (!(in_valid & ~discard & write_full));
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
    .write_clk        (stream_clk),
    .write_rst_n      (crossing_rst_n),
    .write_valid      (in_valid & ~discard),
    .write_data       (write_beat),
    .write_full       (write_full),
    .write_used       (write_used),
    .read_clk         (core_clk),
    .read_rst_n       (core_rst_n),
    .read_ready       (read_ready),
    .read_valid       (read_valid),
    .read_data        (read_beat)
  );

  // ==========================================================================
  // Beat split
  // ==========================================================================

  logic                   beat_valid;
  logic [ROWS*DATA_W-1:0] beat_data;
  logic [ROWS-1:0]        beat_present;
  logic                   beat_config;
  logic                   beat_last;
  logic                   beat_ends;
  logic                   beat_clk;
  logic                   beat_done;
  logic                   words_go;
  logic                   ends_go;
  logic                   old_live;
  logic                   prior_live;
  logic                   set_wait;
  logic                   set_sent_done;
  logic [ROWS-1:0]        lane_room;
  logic [ROWS-1:0]        lane_empty;
  logic [ROWS-1:0][3:0]   lane_live;
  logic [3:0]             known_live;

  // Nothing of epoch E leaves while tag E-2 is live, and the end tokens of
  // epoch E, which open E+1, also wait until tag E-1 is gone. Both checks are
  // registered to keep them off the split path, and both block the cycle
  // after an epoch change, when the registered value still names the old
  // epoch. The next end tokens come at least three cycles later, when the
  // lanes' own report already holds the end tokens just written.
  assign known_live = array_live | live_tags;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      old_live   <= 1'b1;
      prior_live <= 1'b1;
    end else begin
      old_live   <= known_live[epoch - 2'd2] | ends_go;
      prior_live <= known_live[epoch - 2'd1] | ends_go;
    end
  end

  assign words_go  = beat_valid & ~beat_ends & ~set_wait & ~old_live & (&(lane_room | ~beat_present));
  assign ends_go   = beat_valid & beat_ends & ~old_live & ~prior_live & (&lane_room);
  assign beat_done = ends_go | (words_go & (beat_config | ~beat_last));
  assign read_ready = ~beat_valid | beat_done;

  clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (read_ready & read_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    {beat_config, beat_last, beat_present, beat_data} <= read_beat;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
      beat_ends  <= 1'b0;
    end else begin
      if (read_ready) begin
        beat_valid <= read_valid;
      end
      if (read_ready) begin
        beat_ends <= 1'b0;
      end else if (words_go) begin
        beat_ends <= 1'b1;
      end
    end
  end

  // Epoch and reload set
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      epoch         <= '0;
      set_wait      <= 1'b0;
      set_sent      <= 1'b0;
      set_sent_done <= 1'b0;
    end else begin
      if (ends_go) begin
        epoch <= epoch + 2'd1;
      end

      if (words_go & beat_config & beat_last) begin
        set_wait <= 1'b1;
      end else if (set_released) begin
        set_wait <= 1'b0;
      end

      set_sent <= set_wait & ~set_sent_done & ~set_sent & (&lane_empty);

      if (!set_wait) begin
        set_sent_done <= 1'b0;
      end else if (set_sent) begin
        set_sent_done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar r = 0; r < ROWS; r++) begin : g_lane
    ingress_lane u_lane (
      .core_clk     (core_clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .write_valid  (ends_go | (words_go & beat_present[r])),
      .write_end    (beat_ends),
      .write_config (beat_config),
      .write_word   (beat_data[DATA_W*r +: DATA_W]),
      .write_epoch  (epoch),
      .packet_end   (words_go & beat_config & beat_last),
      .room         (lane_room[r]),
      .empty        (lane_empty[r]),
      .flit_out     (lane_flit[r]),
      .valid_out    (lane_valid[r]),
      .credit_in    (lane_credit[r]),
      .tile_busy    (tile_busy[r]),
      .header_sent  (header_sent[r]),
      .live_tags    (lane_live[r])
    );
  end

  // ==========================================================================
  // Live tags
  // ==========================================================================

  // Registered here and again in the controller, two registers like a tile's
  // own register and its row register, so the controller sees the lanes and
  // the tiles at the same state and a flit is never missed on its hop.
  logic [3:0] lanes_live;

  always_comb begin
    lanes_live = '0;
    for (int r = 0; r < ROWS; r++) begin
      lanes_live = lanes_live | lane_live[r];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      live_tags <= '0;
    end else begin
      live_tags <= lanes_live;
    end
  end

endmodule
