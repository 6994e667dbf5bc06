// ============================================================================
// cgra_workload_tb.sv : peak workload with a tile reload in its window
// ============================================================================

module cgra_workload_tb;

  import cgra_pkg::*;
  import cgra_model::*;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  localparam real STREAM_PERIOD = 1.25;
  localparam real WATCHDOG_NS   = 20000.0;

  localparam logic [7:0] TO_EAST = 8'h02;
  localparam logic [7:0] TO_WEST = 8'h08;

  real           core_period;
  real           core_high;
  real           core_low;
  int            seed;
  int            failures;
  bit            trace;

  logic          core_clk;
  logic          stream_clk;
  logic          core_rst_n;
  logic          stream_rst_n;

  logic [127:0]  s_axis_tdata;
  logic [15:0]   s_axis_tkeep;
  logic          s_axis_tuser;
  logic          s_axis_tlast;
  logic          s_axis_tvalid;
  logic          s_axis_tready;

  logic [127:0]  m_axis_tdata;
  logic [15:0]   m_axis_tkeep;
  logic [6:0]    m_axis_tuser;
  logic          m_axis_tlast;
  logic          m_axis_tvalid;
  logic          m_axis_tready;

  logic [8:0]    scan_out;

  cgra_array dut (
    .core_clk      (core_clk),
    .stream_clk    (stream_clk),
    .core_rst_n    (core_rst_n),
    .stream_rst_n  (stream_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (1'b0),
    .scan_in       (9'h000),
    .scan_out      (scan_out)
  );

  function automatic void fail(string message);
    failures++;
    if (failures <= 30)
      $display("BENCH FAIL: %s", message);
  endfunction

  function automatic real now_cycles();
    return $realtime / core_period;
  endfunction

  // Both resets are held from time 0, and the design's assertions are
  // judged from the first release on, because every register starts in a
  // random state.
  initial begin
    core_rst_n = 1'b0;
    stream_rst_n = 1'b0;
    $assertoff;
    fork
      begin
        @(posedge core_rst_n);
        $asserton;
      end
    join_none

    core_clk = 1'b0;
    stream_clk = 1'b0;
    failures = 0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.943;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));

    // Half periods are whole picoseconds, so the high phase is rounded
    // down and the low phase takes the rest to keep the period exact.
    core_high = $floor(core_period * 500.0) / 1000.0;
    core_low = core_period - core_high;
    fork
      forever begin
        #(core_low) core_clk = 1'b1;
        #(core_high) core_clk = 1'b0;
      end
      begin
        #(0.05 + 0.01 * $urandom_range(100));
        forever #(STREAM_PERIOD / 2.0) stream_clk = ~stream_clk;
      end
    join_none
  end

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Stream master
  // ==========================================================================

  localparam int KIND_DATA   = 0;
  localparam int KIND_SETUP  = 1;
  localparam int KIND_RELOAD = 2;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         user;
    logic         last;
    logic         first;
    logic [1:0]   kind;
  } beat_t;

  // The lane that feeds the reload target
  localparam int LANE = 1;

  beat_t tx_queue [$];
  int    beats_taken;
  bit    measuring;
  int    window_words;
  bit    after_reload;
  int    beats_after;
  real   reload_taken_ns;
  real   release_seen_ns;

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    beats_taken = 0;
    measuring = 1'b0;
    window_words = 0;
    after_reload = 1'b0;
    beats_after = 0;
    reload_taken_ns = -1.0;
    release_seen_ns = -1.0;
  end

  // Interface 6.2 lets the ingress take up to 9 beats after a configuration
  // packet before the set is released, so the tenth beat marks the release.
  function automatic void note_taken(beat_t beat);
    beats_taken++;
    if (int'(beat.kind) == KIND_RELOAD) begin
      if (beat.first)
        reload_taken_ns = $realtime;
      if (beat.last) begin
        after_reload = 1'b1;
        beats_after = 0;
      end
      return;
    end
    if (measuring && int'(beat.kind) == KIND_DATA && beat.keep[4*LANE +: 4] == 4'hF)
      window_words++;
    if (after_reload) begin
      beats_after++;
      if (beats_after == 10) begin
        release_seen_ns = $realtime;
        after_reload = 1'b0;
      end
    end
  endfunction

  always @(posedge stream_clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (!core_rst_n || !stream_rst_n)
        fail("2.3: s_axis beat accepted while a reset is asserted");
      if (tx_queue.size() == 0) begin
        fail("s_axis beat accepted with nothing presented");
      end else begin
        if (trace)
          $display("%0.1f ingress keep %h user %0d last %0d data %h", now_cycles(), tx_queue[0].keep,
                   tx_queue[0].user, tx_queue[0].last, tx_queue[0].data);
        note_taken(tx_queue[0]);
        void'(tx_queue.pop_front());
      end
    end
    if (!stream_rst_n) begin
      s_axis_tvalid <= 1'b0;
    end else if (!(s_axis_tvalid && !s_axis_tready)) begin
      if (tx_queue.size() != 0) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= tx_queue[0].data;
        s_axis_tkeep <= tx_queue[0].keep;
        s_axis_tuser <= tx_queue[0].user;
        s_axis_tlast <= tx_queue[0].last;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // One beat per word, lanes without a word absent. Beats after the first
  // carry a random TUSER, because only the first beat decides the kind.
  function automatic void pack_beats(logic [31:0] lanes [LANES][$], bit user, int kind, ref beat_t beats [$]);
    int index;
    int longest;
    longest = 0;
    for (int r = 0; r < LANES; r++)
      if (lanes[r].size() > longest)
        longest = lanes[r].size();
    for (index = 0; index < longest; index++) begin
      beat_t beat;
      beat = '0;
      for (int r = 0; r < LANES; r++) begin
        beat.data[32*r +: 32] = $urandom();
        if (index < lanes[r].size()) begin
          beat.data[32*r +: 32] = lanes[r][index];
          beat.keep[4*r +: 4] = 4'hF;
        end
      end
      beat.first = index == 0;
      beat.user = beat.first ? user : 1'($urandom_range(1));
      beat.last = index == longest - 1;
      beat.kind = 2'(kind);
      beats.push_back(beat);
    end
  endfunction

  function automatic beat_t word_beat(bit first, bit last);
    beat_t beat;
    beat = '0;
    for (int r = 0; r < LANES; r++)
      beat.data[32*r +: 32] = $urandom();
    beat.keep[4*LANE +: 4] = 4'hF;
    beat.first = first;
    beat.user = first ? 1'b0 : 1'($urandom_range(1));
    beat.last = last;
    beat.kind = 2'(KIND_DATA);
    return beat;
  endfunction

  task automatic wait_sent();
    while (tx_queue.size() != 0)
      @(posedge core_clk);
  endtask

  // ==========================================================================
  // Stream slave and egress checks
  // ==========================================================================

  logic [31:0] report_data [LANES][$];
  real         report_time [LANES][$];
  bit          monitor_on;
  int          egress_beats;

  initial begin
    m_axis_tready = 1'b0;
    monitor_on = 1'b0;
    egress_beats = 0;
  end

  // Relay reports of epoch 0 only
  function automatic void take_beat();
    bit present;
    if (trace)
      $display("%0.1f egress keep %h user %h last %0d data %h", now_cycles(), m_axis_tkeep, m_axis_tuser,
               m_axis_tlast, m_axis_tdata);
    if (m_axis_tuser[6])
      fail("6.4: array error flag m_axis_tuser[6] set");
    if (m_axis_tuser[5:4] != 2'd0)
      fail($sformatf("6.4: egress beat of tag %0d while only epoch 0 runs", m_axis_tuser[5:4]));
    if (m_axis_tlast != |m_axis_tuser[3:0])
      fail($sformatf("6.4: tlast %0d with end flags %b", m_axis_tlast, m_axis_tuser[3:0]));
    present = 1'b0;
    for (int r = 0; r < LANES; r++) begin
      if (m_axis_tuser[r]) begin
        fail($sformatf("workload: end token on egress lane %0d, but the ring never ends epoch 0", r));
        present = 1'b1;
      end else if (m_axis_tkeep[4*r +: 4] == 4'hF) begin
        report_data[r].push_back(m_axis_tdata[32*r +: 32]);
        report_time[r].push_back(now_cycles());
        present = 1'b1;
      end else if (m_axis_tkeep[4*r +: 4] != 4'h0) begin
        fail($sformatf("6.1: lane %0d with partial tkeep %h", r, m_axis_tkeep[4*r +: 4]));
      end
    end
    if (!present)
      fail("6.4: beat carries no word");
    egress_beats++;
  endfunction

  always @(posedge stream_clk) begin
    if (monitor_on && stream_rst_n && m_axis_tvalid && m_axis_tready)
      take_beat();
    m_axis_tready <= monitor_on;
  end

  // ==========================================================================
  // Ring of relays and sinks
  // ==========================================================================

  // Tokens circulate on one ring that crosses each of the 20 inter-tile
  // links once, through one relay PE per crossing. Every other PE but the
  // reload target is a sink, which takes a multicast copy of one flow of its
  // tile and multiplies it without sending. A ring that moves one token per
  // cycle keeps every link, relay and sink busy, and it never ends epoch 0.
  //
  // The reload target is PE 3 of (1,0) and takes only lane 1 words. A
  // target that a ring flow fed would stop the ring, because a held PE takes
  // no token once its queue is full (interface 4.6). One that fed itself
  // would keep at most three tokens in flight, because its result path must
  // drain into its own queue before the write (interface 4.8).
  //
  // Relay PE 0 of each column 1 tile is the only source of its egress lane
  // and reports acc there after every second firing.

  localparam int RING_SEED = 0;
  localparam int RING_RUN  = 1;

  localparam int RELOAD_ROW    = LANE;
  localparam int RELOAD_PE     = PES - 1;
  localparam int REPORT_EVERY  = 2;

  // Cycles between the seeding set and the reload that stops the generator.
  // Between about 175 and 215 the ring holds enough tokens to move one per
  // cycle without filling.
  localparam int SEED_CYCLES   = 195;
  localparam int SETTLE_CYCLES = 1500;
  localparam int LEAD_CYCLES   = 1000;
  localparam int TAIL_CYCLES   = 1000;
  localparam int RELEASE_LIMIT = 2000;

  int ring_out [TILES][NEIGHBORS];
  int reload_tile;

  function automatic int tile_at(int row, int column);
    return tile_index(row, column);
  endfunction

  function automatic logic [7:0] to_pe(int pe);
    return 8'(1) << (NEIGHBORS + pe);
  endfunction

  function automatic void ring_flow(int row, int column, int from, int to);
    ring_out[tile_at(row, column)][from] = to;
  endfunction

  function automatic void ring_table();
    for (int t = 0; t < TILES; t++)
      for (int d = 0; d < NEIGHBORS; d++)
        ring_out[t][d] = -1;
    ring_flow(0, 0, DIR_EAST,  DIR_EAST);
    ring_flow(0, 0, DIR_SOUTH, DIR_SOUTH);
    ring_flow(0, 1, DIR_WEST,  DIR_SOUTH);
    ring_flow(0, 1, DIR_SOUTH, DIR_WEST);
    ring_flow(1, 0, DIR_NORTH, DIR_SOUTH);
    ring_flow(1, 0, DIR_EAST,  DIR_NORTH);
    ring_flow(1, 0, DIR_SOUTH, DIR_EAST);
    ring_flow(1, 1, DIR_NORTH, DIR_SOUTH);
    ring_flow(1, 1, DIR_WEST,  DIR_WEST);
    ring_flow(1, 1, DIR_SOUTH, DIR_NORTH);
    ring_flow(2, 0, DIR_NORTH, DIR_SOUTH);
    ring_flow(2, 0, DIR_EAST,  DIR_NORTH);
    ring_flow(2, 0, DIR_SOUTH, DIR_EAST);
    ring_flow(2, 1, DIR_NORTH, DIR_SOUTH);
    ring_flow(2, 1, DIR_WEST,  DIR_WEST);
    ring_flow(2, 1, DIR_SOUTH, DIR_NORTH);
    ring_flow(3, 0, DIR_NORTH, DIR_EAST);
    ring_flow(3, 0, DIR_EAST,  DIR_NORTH);
    ring_flow(3, 1, DIR_NORTH, DIR_WEST);
    ring_flow(3, 1, DIR_WEST,  DIR_NORTH);
    reload_tile = tile_at(RELOAD_ROW, 0);
  endfunction

  // The table is filled at time zero, apart from the test. Verilator 5.046
  // stops with an internal error when tracing is on and a traced array of
  // this size is written only after the test's first delay.
  initial
    ring_table();

  // One cycle through every link
  function automatic void check_ring();
    int links;
    int steps;
    int tile;
    int direction;
    bit crossed [TILES][NEIGHBORS];
    for (int t = 0; t < TILES; t++)
      for (int d = 0; d < NEIGHBORS; d++)
        crossed[t][d] = 1'b0;
    links = 0;
    for (int t = 0; t < TILES; t++)
      for (int d = 0; d < NEIGHBORS; d++)
        links += int'(neighbour(t, d) >= 0);
    tile = tile_at(0, 0);
    direction = DIR_EAST;
    steps = 0;
    while (!crossed[tile][direction] && steps <= links) begin
      int down;
      crossed[tile][direction] = 1'b1;
      down = neighbour(tile, direction);
      direction = (down < 0) ? -1 : ring_out[down][opposite(direction)];
      tile = down;
      steps++;
      if (tile < 0 || direction < 0)
        break;
    end
    if (steps != links || tile != tile_at(0, 0) || direction != DIR_EAST)
      fail($sformatf("workload: the ring crosses %0d of %0d links before it closes", steps, links));
  endfunction

  // Multiply slot s on input source, with a constant of the PE's own
  function automatic instr_t ring_slot(int tile, int pe, int slot, int source, bit emit, logic [7:0] route);
    logic [15:0] constant;
    constant = 16'h9A71 + 16'(slot * 20443 + tile * 977 + pe * 3181) | 16'h0001;
    if (slot % 2 == 0)
      return op_token(OP_MACS, source, 16'h0, emit, route, slot == INSTR_DEPTH - 1);
    return op_token(OP_MAC, source, constant, emit, route, slot == INSTR_DEPTH - 1);
  endfunction

  // Lane program of the reload target, one multiply per word
  function automatic instr_t lane_slot(int slot, int version);
    logic [15:0] constant;
    constant = 16'h6B43 + 16'(slot * 11807 + version * 4243) | 16'h0001;
    if (slot % 2 == 0)
      return op_token(OP_MACS, DIR_WEST, 16'h0, 1'b0, 8'h00, slot == INSTR_DEPTH - 1);
    return op_token(OP_MAC, DIR_WEST, constant, 1'b0, 8'h00, slot == INSTR_DEPTH - 1);
  endfunction

  array_config nxt;
  array_config in_force;

  initial begin
    nxt = new();
    in_force = new();
  end

  // In RING_SEED the reload target is a generator that feeds the ring
  // through the output of relay PE 0 of its tile, and in RING_RUN it runs
  // the lane program of the given version.
  function automatic void ring_config(int phase, int version);
    nxt.clear();
    for (int t = 0; t < TILES; t++) begin
      int feed [$];
      int flows;
      flows = 0;

      // Relays
      for (int d = 0; d < NEIGHBORS; d++) begin
        if (ring_out[t][d] < 0)
          continue;
        feed.push_back(d);
        for (int s = 0; s < INSTR_DEPTH; s++) begin
          logic [7:0] route;
          route = 8'(1) << ring_out[t][d];
          if (tile_column(t) == COLUMNS - 1 && flows == 0 && s % REPORT_EVERY == REPORT_EVERY - 1)
            route |= TO_EAST;
          nxt.prog[t][flows][s] = ring_slot(t, flows, s, d, 1'b1, route);
        end
        nxt.through[t][d] = to_pe(flows);
        flows++;
      end

      // Sinks, and the reload target
      for (int p = flows; p < PES; p++) begin
        int source;
        if (t == reload_tile && p == RELOAD_PE) begin
          for (int s = 0; s < INSTR_DEPTH; s++)
            if (phase == RING_SEED)
              nxt.prog[t][p][s] = op_acc((s % 2 == 0) ? OP_ADD : OP_XOR, 16'h3C5B + 16'(s * 7919), 1'b1,
                                         8'(1) << ring_out[t][feed[0]]);
            else
              nxt.prog[t][p][s] = lane_slot(s, version);
          continue;
        end
        source = feed[(p - flows) % flows];
        nxt.through[t][source] |= to_pe(p);
        for (int s = 0; s < INSTR_DEPTH; s++)
          nxt.prog[t][p][s] = ring_slot(t, p, s, source, 1'b0, 8'h00);
      end

      // The other lanes carry only the end token of epoch 0. It is routed to
      // the unconnected west output, where it leaves on one of the output's
      // initial credits or waits, and takes no grant from a ring flow either
      // way. At a ring PE it would take one (interface 4.4).
      if (tile_column(t) == 0)
        nxt.through[t][DIR_WEST] = (t == reload_tile) ? to_pe(RELOAD_PE) : TO_WEST;
    end
  endfunction

  // The ring breaks two rules of interface 7 on purpose: its loop of source
  // sets, which the check does not see, and the routes to the west output
  // of column 0.
  function automatic void check_config();
    string errors [$];
    void'(nxt.check(1'b0, errors));
    foreach (errors[k]) begin
      bit expected;
      expected = 1'b0;
      for (int r = 0; r < ROWS; r++)
        if (r != RELOAD_ROW &&
            errors[k] == $sformatf("tile %s: input %0d routed to tied output %0d", tile_name(tile_at(r, 0)), DIR_WEST,
                                   DIR_WEST))
          expected = 1'b1;
      if (!expected)
        fail($sformatf("configuration generator: %s", errors[k]));
    end
  endfunction

  // ==========================================================================
  // Configuration packets
  // ==========================================================================

  typedef struct packed {
    int         tile;
    int         target;
    logic [7:0] expect_mask;
  } reload_t;

  reload_t reloads [$];

  // Inputs that the new program takes tokens from and that carry end tokens
  // now; the write waits for their old epoch to pass.
  function automatic logic [7:0] expect_for(int tile, int target);
    logic [7:0] mask;
    mask = '0;
    if (target >= PES)
      return mask;
    for (int i = 0; i < PORTS; i++)
      if (nxt.token_inputs(tile, target)[i] && in_force.routed(tile, i) && i != NEIGHBORS + target)
        mask[i] = 1'b1;
    return mask;
  endfunction

  function automatic void queue_reload(int row, int column, int target);
    reload_t item;
    item.tile = tile_at(row, column);
    item.target = target;
    item.expect_mask = expect_for(item.tile, target);
    reloads.push_back(item);
  endfunction

  // One configuration packet holding the queued reloads as one set
  function automatic void pack_reloads(int kind, ref beat_t beats [$]);
    logic [31:0] lanes [LANES][$];
    string       errors [$];
    check_config();
    foreach (reloads[k]) begin
      int tile;
      int target;
      tile = reloads[k].tile;
      target = reloads[k].target;
      void'(in_force.check_expect(tile, reloads[k].expect_mask, errors));
      if (target < PES)
        void'(nxt.check_reload(in_force, tile, target, errors));
      lanes[tile_row(tile)].push_back(header(tile_column(tile), target, reloads[k].expect_mask));
      if (target < PES) begin
        logic [PAYLOAD_TOKENS*32-1:0] bits;
        bits = '0;
        for (int s = 0; s < INSTR_DEPTH; s++)
          bits[INSTR_W*s +: INSTR_W] = nxt.prog[tile][target][s];
        for (int w = 0; w < PAYLOAD_TOKENS; w++)
          lanes[tile_row(tile)].push_back(bits[32*w +: 32]);
      end else begin
        lanes[tile_row(tile)].push_back({nxt.through[tile][DIR_WEST], nxt.through[tile][DIR_SOUTH],
                                         nxt.through[tile][DIR_EAST], nxt.through[tile][DIR_NORTH]});
      end
    end
    foreach (errors[k])
      fail($sformatf("configuration generator: %s", errors[k]));
    pack_beats(lanes, 1'b1, kind, beats);
    in_force.copy_from(nxt);
    reloads.delete();
  endfunction

  // Every target that differs from the reset state, with no expect mask
  function automatic void send_full_config();
    beat_t beats [$];
    for (int t = 0; t < TILES; t++) begin
      bit switch_used;
      switch_used = 1'b0;
      for (int p = 0; p < PES; p++)
        if (nxt.active(t, p))
          queue_reload(tile_row(t), tile_column(t), p);
      for (int d = 0; d < NEIGHBORS; d++)
        switch_used |= nxt.through[t][d] != 0;
      if (switch_used)
        queue_reload(tile_row(t), tile_column(t), int'(TARGET_SWITCH));
    end
    foreach (reloads[k])
      reloads[k].expect_mask = '0;
    pack_reloads(KIND_SETUP, beats);
    foreach (beats[k])
      tx_queue.push_back(beats[k]);
  endfunction

  // ==========================================================================
  // Lane feed
  // ==========================================================================

  // Lane 1 gets one word in every stream cycle. On request the open data
  // packet is closed, the reload packet follows at once, and the words
  // after it open the next data packet.
  bit    feed_on;
  bit    reload_due;
  beat_t reload_queue [$];

  initial begin
    feed_on = 1'b0;
    reload_due = 1'b0;
  end

  task automatic feed_lane();
    bit first;
    first = 1'b1;
    forever begin
      @(posedge stream_clk);
      if (reload_due) begin
        tx_queue.push_back(word_beat(first, 1'b1));
        foreach (reload_queue[k])
          tx_queue.push_back(reload_queue[k]);
        reload_queue.delete();
        reload_due = 1'b0;
        first = 1'b1;
      end else if (feed_on && tx_queue.size() < 3) begin
        tx_queue.push_back(word_beat(first, 1'b0));
        first = 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // Window figures
  // ==========================================================================

  // Relay's share of cycles with a firing. Its reports should follow every
  // REPORT_EVERY cycles, so the spread of their offsets from that grid is
  // the stream clock's quantization, and every cycle that the relay loses
  // moves all later reports one cycle further.
  function automatic real relay_rate(int lane, real first_cycle, real last_cycle, ref real spread, ref int count);
    real first_seen;
    real last_seen;
    real lowest;
    real highest;
    count = 0;
    first_seen = 0.0;
    last_seen = 0.0;
    lowest = 0.0;
    highest = 0.0;
    foreach (report_time[lane][k]) begin
      real stamp;
      real offset;
      stamp = report_time[lane][k];
      if (stamp < first_cycle || stamp > last_cycle)
        continue;
      if (count == 0)
        first_seen = stamp;
      offset = stamp - first_seen - REPORT_EVERY * count;
      if (offset < lowest)
        lowest = offset;
      if (offset > highest)
        highest = offset;
      last_seen = stamp;
      count++;
    end
    spread = highest - lowest;
    if (count < 2)
      return 0.0;
    return 100.0 * REPORT_EVERY * (count - 1) / (last_seen - first_seen);
  endfunction

  // The step between reports is the sum of the relay's products since the
  // previous one, so a link that carried a constant would repeat it.
  function automatic int step_values(int lane, real first_cycle, real last_cycle);
    int          steps [logic [31:0]];
    logic [31:0] previous;
    bit          started;
    started = 1'b0;
    foreach (report_time[lane][k]) begin
      if (report_time[lane][k] < first_cycle || report_time[lane][k] > last_cycle)
        continue;
      if (started)
        steps[report_data[lane][k] - previous] = 1;
      previous = report_data[lane][k];
      started = 1'b1;
    end
    return steps.num();
  endfunction

  task automatic report_window(real first_cycle, real last_cycle);
    real window;
    real spread_limit;
    real ring_rate;
    real lane_share;
    real reload_cycles;
    real stream_cycles;

    window = last_cycle - first_cycle;
    $display("workload: window of %0.0f cycles from %0.3f ns to %0.3f ns", window, first_cycle * core_period,
             last_cycle * core_period);

    // Ring, from the reporting relays. The spread allowed is the stream
    // clock's quantization and two thirds of the cycle that a lost firing adds.
    spread_limit = STREAM_PERIOD / core_period + 0.67;
    ring_rate = 100.0;
    for (int r = 0; r < LANES; r++) begin
      real spread;
      int  count;
      int  steps;
      real rate;
      rate = relay_rate(r, first_cycle, last_cycle, spread, count);
      steps = step_values(r, first_cycle, last_cycle);
      $display("workload: relay PE 0 of (%0d,1): %0d reports, %0.2f%% of cycles, spread %0.2f cycles, %0d step values",
               r, count, rate, spread, steps);
      if (count < 100)
        fail($sformatf("workload: relay PE 0 of (%0d,1) gave %0d reports in the window", r, count));
      if (steps < (count - 1) * 99 / 100)
        fail($sformatf("workload: lane %0d reports take only %0d different steps in %0d", r, steps, count - 1));
      if (spread > spread_limit)
        fail($sformatf("workload: reports of relay PE 0 of (%0d,1) spread over %0.2f cycles, a lost firing or a wait",
                       r, spread));
      if (rate < ring_rate)
        ring_rate = rate;
    end
    if (ring_rate > 100.0)
      ring_rate = 100.0;
    if (ring_rate < 99.9)
      fail($sformatf("workload: the ring moved a token in %0.2f%% of cycles, below 100%%", ring_rate));
    $display("workload: each link, relay and sink of the ring moves every ring token once, so the lowest relay");
    $display("workload:   gives the figure of all 20 links and of the 31 PEs other than the reload target");

    // Reload interval at the ingress
    reload_cycles = (release_seen_ns - reload_taken_ns) / core_period;
    $display("workload: reload packet taken at %0.3f ns, tenth beat behind it at %0.3f ns, %0.1f cycles",
             reload_taken_ns, release_seen_ns, reload_cycles);
    if (reload_cycles < real'(PAYLOAD_TOKENS + 1 + INSTR_DEPTH + 5))
      fail($sformatf("6.2: the ingress took ten beats behind the reload packet %0.1f cycles after it", reload_cycles));

    // Reload target, one firing per lane word
    lane_share = 100.0 * window_words / window;
    stream_cycles = (window - reload_cycles) * core_period / STREAM_PERIOD;
    $display("workload: PE %0d of %s: %0d lane words in the window, %0.2f%% of cycles", RELOAD_PE,
             tile_name(reload_tile), window_words, lane_share);
    if (window_words < 0.99 * stream_cycles)
      fail($sformatf("workload: lane %0d took %0d words in %0.0f stream cycles outside the reload", LANE,
                     window_words, stream_cycles));

    $display("workload: links counted as stopped: none");
    $display("workload: PEs counted as stopped: PE %0d of %s, the reload target. It takes lane %0d words, one per",
             RELOAD_PE, tile_name(reload_tile), LANE);
    $display("workload:   stream cycle at most (%0.1f%% of cycles), none from the reload packet to the release",
             100.0 * core_period / STREAM_PERIOD);
    $display("workload:   (interface 6.2), and it is held from its header to the release (interface 4.8)");
    $display("FIGURE link_rate_pct %0.1f", ring_rate);
    $display("FIGURE link_rate_other_pct %0.1f", ring_rate);
    $display("FIGURE mul_busy_pct %0.1f", (lane_share < ring_rate) ? lane_share : ring_rate);
    $display("FIGURE mul_busy_other_pct %0.1f", ring_rate);
    $display("FIGURE reload_cycles %0.0f", reload_cycles);
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  task automatic power_on();
    #(30.0);
    core_rst_n = 1'b1;
    stream_rst_n = 1'b1;
    monitor_on = 1'b1;
  endtask

  task automatic test_workload();
    real first_cycle;
    real last_cycle;
    int  waited;

    power_on();
    check_ring();

    // Ring seeding
    ring_config(RING_SEED, 0);
    send_full_config();
    wait_sent();
    cycles(SEED_CYCLES);
    ring_config(RING_RUN, 1);
    queue_reload(RELOAD_ROW, 0, RELOAD_PE);
    begin
      beat_t beats [$];
      pack_reloads(KIND_SETUP, beats);
      foreach (beats[k])
        tx_queue.push_back(beats[k]);
    end
    wait_sent();

    // Lane 1 beside the ring
    fork
      feed_lane();
    join_none
    feed_on = 1'b1;
    cycles(SETTLE_CYCLES);

    // Window. The data packet of epoch 0 ends just before the reload
    // packet, so the header names epoch 1 while the ring stays in epoch 0.
    measuring = 1'b1;
    first_cycle = now_cycles();
    $display("FIGURE reload_start_ns %0.3f", $realtime);
    cycles(LEAD_CYCLES);
    ring_config(RING_RUN, 2);
    queue_reload(RELOAD_ROW, 0, RELOAD_PE);
    pack_reloads(KIND_RELOAD, reload_queue);
    reload_due = 1'b1;
    waited = 0;
    while (release_seen_ns < 0.0 && waited < RELEASE_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (release_seen_ns < 0.0)
      fail($sformatf("4.8: no release of epoch 1 within %0d cycles of the reload of PE %0d of %s", RELEASE_LIMIT,
                     RELOAD_PE, tile_name(reload_tile)));
    cycles(TAIL_CYCLES);
    last_cycle = now_cycles();
    measuring = 1'b0;
    $display("FIGURE reload_end_ns %0.3f", $realtime);

    // Last reports of the window
    feed_on = 1'b0;
    cycles(100);
    report_window(first_cycle, last_cycle);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #(0.001);
    fork
      begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog: still running after %0.0f ns", WATCHDOG_NS));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none
    test_workload();
    $display("bench: %0d ingress beats, %0d egress beats", beats_taken, egress_beats);
    $display("FIGURE cycles %0d", longint'(now_cycles()));
    if (failures != 0)
      $display("BENCH FAIL: %0d checks failed", failures);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
