// ============================================================================
// cgra_reload_tb.sv : directed reload tests of the array
// ============================================================================

module cgra_reload_tb;

  import cgra_pkg::*;
  import cgra_model::*;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  localparam real STREAM_PERIOD    = 1.25;
  localparam real WATCHDOG_NS      = 12000.0;
  localparam real LONG_WATCHDOG_NS = 20000.0;

  localparam logic [7:0] TO_NORTH = 8'h01;
  localparam logic [7:0] TO_EAST  = 8'h02;
  localparam logic [7:0] TO_SOUTH = 8'h04;
  localparam logic [7:0] TO_WEST  = 8'h08;

  real           core_period;
  real           core_high;
  real           core_low;
  real           watchdog_ns;
  bit            trace;
  string         test_name;
  int            seed;
  int            failures;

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

  // Repeats of one check are counted, and only the first few printed
  int failure_kinds [string];

  function automatic void fail(string message);
    string kind;
    kind = message.substr(0, (message.len() < 24 ? message.len() : 24) - 1);
    failures++;
    if (!failure_kinds.exists(kind))
      failure_kinds[kind] = 0;
    failure_kinds[kind]++;
    if (failure_kinds[kind] <= 3 && failures <= 40)
      $display("BENCH FAIL: %s", message);
  endfunction

  function automatic longint now_cycles();
    return longint'($realtime / core_period);
  endfunction

  // Both resets are held from time 0, so that no output is judged before
  // the reset has acted on a random start state.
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
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "column1_pe";
    void'($urandom(seed));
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

  task automatic power_on();
    #(30.0);
    core_rst_n = 1'b1;
    stream_rst_n = 1'b1;
    cycles(10);
  endtask

  // ==========================================================================
  // Stream master
  // ==========================================================================

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         user;
    logic         last;
  } beat_t;

  beat_t tx_queue [$];
  int    beats_taken;

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    beats_taken = 0;
  end

  always @(posedge stream_clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (tx_queue.size() == 0) begin
        fail("s_axis beat accepted with nothing presented");
      end else begin
        if (trace)
          $display("%0d ingress keep %h user %0d last %0d data %h", now_cycles(), tx_queue[0].keep,
                   tx_queue[0].user, tx_queue[0].last, tx_queue[0].data);
        beats_taken++;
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

  // Absent lanes carry junk with a partial or empty byte enable, and later
  // beats a random TUSER, because only the first beat decides the kind.
  function automatic void queue_packet(logic [31:0] lanes [LANES][$], bit user);
    int    index [LANES];
    int    left;
    bit    first;
    beat_t beat;
    left = 0;
    for (int r = 0; r < LANES; r++) begin
      index[r] = 0;
      left += lanes[r].size();
    end
    if (left == 0) begin
      beat = '0;
      beat.user = user;
      beat.last = 1'b1;
      tx_queue.push_back(beat);
      return;
    end
    first = 1'b1;
    while (left > 0) begin
      beat = '0;
      for (int r = 0; r < LANES; r++) begin
        beat.data[32*r +: 32] = $urandom();
        if (index[r] < lanes[r].size()) begin
          beat.data[32*r +: 32] = lanes[r][index[r]];
          beat.keep[4*r +: 4] = 4'hF;
          index[r]++;
          left--;
        end else if ($urandom_range(3) == 0) begin
          beat.keep[4*r +: 4] = 4'(1 << $urandom_range(3));
        end
      end
      beat.user = first ? user : 1'($urandom_range(1));
      beat.last = (left == 0);
      first = 1'b0;
      tx_queue.push_back(beat);
    end
  endfunction

  // ==========================================================================
  // Stream slave
  // ==========================================================================

  seen_t  seen [LANES][$];
  int     beats_seen;
  bit     monitor_on;
  bit     held_valid;
  bit     egress_stall;
  logic [151:0] held_beat;

  initial begin
    m_axis_tready = 1'b0;
    egress_stall = 1'b0;
    beats_seen = 0;
    monitor_on = 1'b0;
    held_valid = 1'b0;
  end

  function automatic void take_beat(logic [151:0] beat);
    logic [127:0] data;
    logic [15:0]  keep;
    logic [6:0]   user;
    logic         last;
    bit           present;
    data = beat[151:24];
    keep = beat[23:8];
    user = beat[7:1];
    last = beat[0];
    if (trace)
      $display("%0d egress keep %h user %h last %0d data %h", now_cycles(), keep, user, last, data);
    if (user[6])
      fail("6.4: array error flag m_axis_tuser[6] set");
    present = 1'b0;
    for (int r = 0; r < LANES; r++) begin
      seen_t item;
      item.tag = user[5:4];
      item.data = data[32*r +: 32];
      item.is_end = user[r];
      if (user[r]) begin
        if (keep[4*r +: 4] != 4'h0)
          fail($sformatf("6.4: end token on lane %0d with tkeep %h", r, keep[4*r +: 4]));
        if (data[32*r +: 32] != 0)
          fail($sformatf("6.4: end token on lane %0d with word %08h", r, data[32*r +: 32]));
      end else if (keep[4*r +: 4] != 4'hF) begin
        if (keep[4*r +: 4] != 4'h0)
          fail($sformatf("6.4: lane %0d with partial tkeep %h", r, keep[4*r +: 4]));
        continue;
      end
      seen[r].push_back(item);
      present = 1'b1;
    end
    if (!present)
      fail("6.4: beat carries no word");
    if (last != |user[3:0])
      fail($sformatf("6.4: tlast %0d with end flags %b", last, user[3:0]));
    beats_seen++;
  endfunction

  always @(posedge stream_clk) begin
    logic [151:0] beat;
    beat = {m_axis_tdata, m_axis_tkeep, m_axis_tuser, m_axis_tlast};
    if (monitor_on) begin
      if (held_valid && (!m_axis_tvalid || beat !== held_beat))
        fail("AXI4-Stream: egress beat changed or withdrawn before its handshake");
      if (m_axis_tvalid && m_axis_tready)
        take_beat(beat);
    end
    held_valid = m_axis_tvalid && !m_axis_tready;
    held_beat = beat;
    m_axis_tready <= stream_rst_n && !egress_stall;
  end

  initial begin
    wait (core_rst_n);
    monitor_on = 1'b1;
  end

  function automatic int ends_seen(int lane);
    int ends;
    ends = 0;
    foreach (seen[lane][k])
      ends += int'(seen[lane][k].is_end);
    return ends;
  endfunction

  // Words of one epoch of a lane, with tags checked
  function automatic void epoch_words(int lane, int epoch, ref logic [31:0] words [$], ref bit ended);
    int ends;
    words.delete();
    ended = 1'b0;
    ends = 0;
    foreach (seen[lane][k]) begin
      if (ends == epoch) begin
        if (seen[lane][k].tag != 2'(epoch))
          fail($sformatf("6.4: lane %0d epoch %0d: %s with tag %0d", lane, epoch,
                         seen[lane][k].is_end ? "end token" : "word", seen[lane][k].tag));
        if (seen[lane][k].is_end) begin
          ended = 1'b1;
          return;
        end
        words.push_back(seen[lane][k].data);
      end
      ends += int'(seen[lane][k].is_end);
    end
  endfunction

  // ==========================================================================
  // Configuration and traffic
  // ==========================================================================

  typedef struct packed {
    int                           tile;
    int                           target;
    logic [7:0]                   expect_mask;
    logic [PAYLOAD_TOKENS*32-1:0] payload;
  } reload_t;

  array_config nxt;
  array_config now_config;
  reload_t     reloads [$];

  // Lane words of every data packet, by epoch
  class lane_words;
    logic [31:0] words [LANES][$];
  endclass

  lane_words sent [$];

  initial begin
    nxt = new();
    now_config = new();
  end

  function automatic int tile_at(int row, int column);
    return tile_index(row, column);
  endfunction

  function automatic logic [7:0] to_pe(int pe);
    return 8'(1) << (NEIGHBORS + pe);
  endfunction

  function automatic void set_through(int row, int column, int direction, logic [7:0] mask);
    nxt.through[tile_at(row, column)][direction] = mask;
  endfunction

  function automatic void set_slot(int row, int column, int pe, int slot, instr_t word);
    nxt.prog[tile_at(row, column)][pe][slot] = word;
  endfunction

  function automatic void pass_all();
    nxt.clear();
    for (int r = 0; r < LANES; r++)
      for (int c = 0; c < COLUMNS; c++)
        set_through(r, c, DIR_WEST, TO_EAST);
  endfunction

  // Routed inputs that the new program takes tokens from
  function automatic logic [7:0] expect_for(int tile, int target);
    logic [7:0] mask;
    mask = '0;
    if (target >= PES)
      return mask;
    for (int i = 0; i < PORTS; i++)
      if (nxt.token_inputs(tile, target)[i] && now_config.routed(tile, i) && i != NEIGHBORS + target)
        mask[i] = 1'b1;
    return mask;
  endfunction

  // The payload is taken from nxt when the packet is queued, so that one
  // set can carry several programs for the same target.
  function automatic void queue_reload(int row, int column, int target, int expect_mask = -1);
    reload_t item;
    item.tile = tile_at(row, column);
    item.target = target;
    item.expect_mask = (expect_mask < 0) ? expect_for(item.tile, target) : 8'(expect_mask);
    item.payload = '0;
    if (target < PES)
      for (int s = 0; s < INSTR_DEPTH; s++)
        item.payload[INSTR_W*s +: INSTR_W] = nxt.prog[item.tile][target][s];
    else if (target == int'(TARGET_SWITCH))
      item.payload[31:0] = {nxt.through[item.tile][DIR_WEST], nxt.through[item.tile][DIR_SOUTH],
                            nxt.through[item.tile][DIR_EAST], nxt.through[item.tile][DIR_NORTH]};
    reloads.push_back(item);
  endfunction

  // An expect bit may name a neighbour input that carries end tokens, or
  // the result input of any active PE, because such a PE ends every epoch
  // and moves its source epoch even when its route union is 0
  function automatic int check_expect(int tile, logic [7:0] expect_mask, ref string errors [$]);
    int first_error;
    first_error = errors.size();
    for (int i = 0; i < PORTS; i++) begin
      bit carries;
      carries = (i < NEIGHBORS) ? now_config.routed(tile, i) : now_config.active(tile, i - NEIGHBORS);
      if (expect_mask[i] && !carries)
        errors.push_back($sformatf("tile %s: expect mask names input %0d, which never carries an end token",
                                   tile_name(tile), i));
    end
    return errors.size() - first_error;
  endfunction

  // The queued reloads as one configuration packet, in queue order on each
  // lane. A test that breaks a rule on purpose names the one error that
  // the generator must then report.
  function automatic void send_reloads(string expected = "");
    logic [31:0] lanes [LANES][$];
    string       errors [$];
    bit          reported;
    void'(nxt.check(1'b0, errors));
    foreach (reloads[k]) begin
      int tile;
      int target;
      tile = reloads[k].tile;
      target = reloads[k].target;
      void'(check_expect(tile, reloads[k].expect_mask, errors));
      if (target < PES)
        void'(nxt.check_reload(now_config, tile, target, errors));
      lanes[tile_row(tile)].push_back(header(tile_column(tile), target, reloads[k].expect_mask));
      for (int w = 0; w < payload_words(target); w++)
        lanes[tile_row(tile)].push_back(reloads[k].payload[32*w +: 32]);
    end
    reported = 1'b0;
    foreach (errors[k])
      if (errors[k] == expected)
        reported = 1'b1;
      else
        fail($sformatf("configuration generator: %s", errors[k]));
    if (expected != "" && !reported)
      fail($sformatf("configuration generator: no error '%s'", expected));
    queue_packet(lanes, 1'b1);
    now_config.copy_from(nxt);
    reloads.delete();
  endfunction

  // Every target that differs from the reset state, with no expect bit
  function automatic void send_full_config(string expected = "");
    for (int t = 0; t < TILES; t++) begin
      bit switch_used;
      switch_used = 1'b0;
      for (int p = 0; p < PES; p++) begin
        bit used;
        used = 1'b0;
        for (int s = 0; s < INSTR_DEPTH; s++)
          used |= nxt.prog[t][p][s] != 0;
        if (used)
          queue_reload(tile_row(t), tile_column(t), p, 0);
      end
      for (int d = 0; d < NEIGHBORS; d++)
        switch_used |= nxt.through[t][d] != 0;
      if (switch_used)
        queue_reload(tile_row(t), tile_column(t), int'(TARGET_SWITCH), 0);
    end
    send_reloads(expected);
  endfunction

  function automatic void send_data(int count0, int count1, int count2, int count3);
    int counts [LANES];
    counts = '{count0, count1, count2, count3};
    send_counts(counts);
  endfunction

  function automatic void send_counts(int counts [LANES]);
    lane_words record;
    record = new();
    for (int r = 0; r < LANES; r++)
      for (int k = 0; k < counts[r]; k++)
        record.words[r].push_back($urandom());
    sent.push_back(record);
    queue_packet(record.words, 1'b0);
  endfunction

  // End tokens on every lane
  task automatic wait_epochs(int count, int limit, string what);
    int  waited;
    bit  done;
    waited = 0;
    do begin
      done = 1'b1;
      for (int r = 0; r < LANES; r++)
        done &= ends_seen(r) >= count;
      if (!done) begin
        @(posedge core_clk);
        waited++;
      end
    end while (!done && waited < limit);
    if (!done)
      fail($sformatf("%s: after %0d cycles the lanes show %0d %0d %0d %0d of %0d end tokens, %0d beats wait at the ingress with s_axis_tready %0d",
                     what, limit, ends_seen(0), ends_seen(1), ends_seen(2), ends_seen(3), count, tx_queue.size(),
                     s_axis_tready));
  endtask

  task automatic wait_lane_ends(int lane, int count, int limit, string what);
    int waited;
    waited = 0;
    while (ends_seen(lane) < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (ends_seen(lane) < count)
      fail($sformatf("%s: lane %0d shows %0d of %0d end tokens after %0d cycles", what, lane, ends_seen(lane), count,
                     limit));
  endtask

  // End tokens on every lane, with a limit on the time between two of them
  // rather than on the whole wait, so that long runs of epochs need no
  // estimate of their length.
  task automatic wait_epochs_moving(int count, int stall_limit, string what, output bit done);
    int  idle;
    int  total;
    int  last_total;
    idle = 0;
    last_total = -1;
    forever begin
      done = 1'b1;
      total = 0;
      for (int r = 0; r < LANES; r++) begin
        done &= ends_seen(r) >= count;
        total += ends_seen(r);
      end
      if (total != last_total) begin
        idle = 0;
        last_total = total;
      end
      if (done || idle >= stall_limit)
        break;
      @(posedge core_clk);
      idle++;
    end
    if (!done)
      fail($sformatf("%s: no end token on any egress lane for %0d cycles, the lanes show %0d %0d %0d %0d of %0d end tokens, %0d beats wait at the ingress with s_axis_tready %0d",
                     what, stall_limit, ends_seen(0), ends_seen(1), ends_seen(2), ends_seen(3), count, tx_queue.size(),
                     s_axis_tready));
  endtask

  function automatic string word_list(logic [31:0] words [$], int first, int count = 6);
    string text;
    text = "";
    for (int k = first; k < words.size() && k < first + count; k++)
      text = {text, $sformatf(" %08h", words[k])};
    if (first + count < words.size())
      text = {text, " ..."};
    return text;
  endfunction

  // A lane that carries its ingress words alone must give them in order
  function automatic void check_lane_exact(int lane, int epoch, logic [31:0] want [$]);
    logic [31:0] got [$];
    bit          ended;
    epoch_words(lane, epoch, got, ended);
    if (!ended)
      fail($sformatf("lane %0d epoch %0d: no end token", lane, epoch));
    if (got.size() != want.size()) begin
      fail($sformatf("lane %0d epoch %0d: %0d words, %0d sent", lane, epoch, got.size(), want.size()));
      return;
    end
    foreach (want[k])
      if (got[k] != want[k]) begin
        fail($sformatf("lane %0d epoch %0d: word %0d is %08h, %08h sent", lane, epoch, k, got[k], want[k]));
        return;
      end
  endfunction

  function automatic void check_pass_lanes(int epochs, bit skip [LANES]);
    for (int r = 0; r < LANES; r++)
      if (!skip[r])
        for (int e = 0; e < epochs; e++)
          check_lane_exact(r, e, sent[e].words[r]);
  endfunction

  // ==========================================================================
  // Generators and the reloaded PE
  // ==========================================================================

  // Words of a program whose slots take no token, from pc 0 and acc 0
  function automatic void free_words(instr_t slots [INSTR_DEPTH], int count, ref logic [31:0] words [$]);
    logic [31:0] acc;
    int          pc;
    acc = '0;
    pc = 0;
    words.delete();
    while (words.size() < count) begin
      instr_t word;
      word = slots[pc];
      if (!is_nop(word)) begin
        acc = execute(instr_op(word), acc, 32'(signed'(word[IMM_LSB +: 16])), acc);
        if (word[EMIT_BIT])
          words.push_back(acc);
      end
      pc = (word[WRAP_BIT] || pc == INSTR_DEPTH - 1) ? 0 : pc + 1;
    end
  endfunction

  // The new program of PE 1 sends acc - token from acc 0, so each token is
  // the difference of two results and a stale acc shows in the first one
  function automatic instr_t subtract_from_acc(int source);
    return instr(OP_SUB, 0, source, 1'b0, 1'b1, 1'b1, 1'b1, TO_EAST, 16'h0);
  endfunction

  function automatic void undo_subtract(logic [31:0] results [$], ref logic [31:0] tokens [$]);
    logic [31:0] acc;
    acc = '0;
    tokens.delete();
    foreach (results[k]) begin
      tokens.push_back(acc - results[k]);
      acc = results[k];
    end
  endfunction

  localparam int WHOLE_EPOCH  = 0;
  localparam int RELOAD_EPOCH = 1;
  localparam int NEXT_EPOCH   = 2;

  // One epoch of an output that merges straight copies of the generator
  // with PE 1, which passes each token in its old program and sends
  // acc - token in its new one. Generator values are positive and the new
  // results negative, so bit 31 tells them apart. The merge order is free,
  // so the plain words are split greedily into two prefixes of the
  // sequence.
  function automatic void check_merged(string what, logic [31:0] words [$], logic [31:0] values [$],
                                       int kind, bit direct_whole, bit direct_after);
    int          position [logic [31:0]];
    logic [31:0] fresh [$];
    logic [31:0] tokens [$];
    int          streams [2];
    int          start;
    int          direct;
    int          total;
    foreach (values[k])
      position[values[k]] = k;
    streams = '{0, 0};
    foreach (words[k]) begin
      int index;
      if (words[k][31]) begin
        fresh.push_back(words[k]);
        continue;
      end
      if (!position.exists(words[k])) begin
        fail($sformatf("%s: word %0d (%08h) is not a generator value", what, k, words[k]));
        return;
      end
      index = position[words[k]];
      if (index == streams[0])
        streams[0]++;
      else if (index == streams[1])
        streams[1]++;
      else begin
        fail($sformatf("%s: word %0d is generator value %0d (%08h), next of the two streams are %0d and %0d", what,
                       k, index, words[k], streams[0], streams[1]));
        return;
      end
    end

    undo_subtract(fresh, tokens);
    start = -1;
    if (tokens.size() != 0) begin
      if (!position.exists(tokens[0])) begin
        fail($sformatf("%s: first result of the new program %08h gives token %08h, not a generator value", what,
                       fresh[0], tokens[0]));
        return;
      end
      start = position[tokens[0]];
      foreach (tokens[k])
        if (start + k >= values.size() || tokens[k] != values[start + k]) begin
          fail($sformatf("%s: new program result %0d (%08h) gives token %08h, generator value %0d is %08h", what, k,
                         fresh[k], tokens[k], start + k, values[start + k]));
          return;
        end
    end

    case (kind)
      WHOLE_EPOCH: begin
        if (fresh.size() != 0)
          fail($sformatf("%s: %0d results of the new program in an epoch of the old one", what, fresh.size()));
        if (streams[0] == 0)
          fail($sformatf("%s: no generator value", what));
        if (streams[0] != streams[1])
          fail($sformatf("%s: generator values 0 to %0d straight and 0 to %0d through PE 1, the same expected", what,
                         streams[0] - 1, streams[1] - 1));
      end
      RELOAD_EPOCH: begin
        if (tokens.size() == 0) begin
          fail($sformatf("%s: no result of the new program (plain streams %0d and %0d)", what, streams[0],
                         streams[1]));
          return;
        end
        if (streams[1] == start)
          direct = streams[0];
        else if (streams[0] == start)
          direct = streams[1];
        else begin
          fail($sformatf("%s: old program passed values 0 to %0d or 0 to %0d, new program starts at value %0d", what,
                         streams[0] - 1, streams[1] - 1, start));
          return;
        end
        total = start + tokens.size();
        if (direct > total)
          fail($sformatf("%s: %0d straight copies, generator gave %0d values", what, direct, total));
        if (direct_whole && direct != total)
          fail($sformatf("%s: %0d straight copies of %0d generator values", what, direct, total));
        if (direct < start)
          fail($sformatf("%s: old program passed %0d values, only %0d went straight", what, start, direct));
      end
      default: begin
        if (tokens.size() != 0 && start != 0)
          fail($sformatf("%s: new program starts at generator value %0d, not 0", what, start));
        if (streams[1] != 0)
          fail($sformatf("%s: %0d plain words twice after the reload epoch", what, streams[1]));
        if (!direct_after && streams[0] != 0)
          fail($sformatf("%s: %0d straight copies after the west mask dropped east", what, streams[0]));
      end
    endcase
    $display("%s: %0d plain and %0d new-program words, plain streams %0d and %0d, new program from value %0d", what,
             words.size() - fresh.size(), fresh.size(), streams[0], streams[1], start);
  endfunction

  // Generator sequence from acc 0
  function automatic void check_prefix(string what, logic [31:0] words [$], logic [31:0] values [$]);
    foreach (words[k])
      if (k >= values.size() || words[k] != values[k]) begin
        fail($sformatf("%s: word %0d is %08h, generator value %0d is %08h", what, k, words[k], k, values[k]));
        return;
      end
  endfunction

  // ==========================================================================
  // Tests: column 1 reloads behind a column 0 generator
  // ==========================================================================

  localparam int VALUES = 4096;

  int           row;
  logic [31:0]  generated [$];

  // PE 0 of (row,0) adds a small immediate of its own slot to acc in every
  // slot and sends east, so its values rise and stay positive. Its west
  // words are discarded because no slot names the west input.
  function automatic void generator_config();
    pass_all();
    set_through(row, 0, DIR_WEST, to_pe(0));
    for (int s = 0; s < INSTR_DEPTH; s++)
      set_slot(row, 0, 0, s, op_acc(OP_ADD, 16'(5 + 3 * s + seed % 4), 1'b1, TO_EAST));
    free_words(nxt.prog[tile_at(row, 0)][0], VALUES, generated);
  endfunction

  function automatic void passing_pe1();
    for (int s = 0; s < INSTR_DEPTH; s++)
      set_slot(row, 1, 1, s, op_token(OP_PASS, DIR_WEST, 16'h0, 1'b1, TO_EAST, s == INSTR_DEPTH - 1));
  endfunction

  function automatic void subtracting_pe1();
    nxt.clear_pe(tile_at(row, 1), 1);
    set_slot(row, 1, 1, 0, subtract_from_acc(DIR_WEST));
  endfunction

  // Epochs 0 and 1 on the other lanes, and the words of lane row after the
  // end token of epoch 1, which belong to epoch 2
  task automatic finish_generator_test(string what, bit direct_whole, bit direct_after);
    logic [31:0] words [$];
    bit          ended;
    bit          skip [LANES];

    wait_epochs(2, 4000, $sformatf("%s: epoch 1 after the reload", what));
    cycles(200);

    // Other lanes
    foreach (skip[r])
      skip[r] = r == row;
    check_pass_lanes(2, skip);

    // Lane row
    epoch_words(row, 0, words, ended);
    if (!ended)
      fail($sformatf("%s: lane %0d never ended epoch 0", what, row));
    check_merged($sformatf("%s: lane %0d epoch 0", what, row), words, generated, WHOLE_EPOCH, 1'b1, 1'b1);
    epoch_words(row, 1, words, ended);
    if (!ended) begin
      fail($sformatf("%s: lane %0d never ended epoch 1, %0d words seen", what, row, words.size()));
      return;
    end
    check_merged($sformatf("%s: lane %0d epoch 1", what, row), words, generated, RELOAD_EPOCH, direct_whole,
                 direct_after);
    epoch_words(row, 2, words, ended);
    if (ended)
      fail($sformatf("%s: lane %0d ended epoch 2, which the ingress never closed", what, row));
    check_merged($sformatf("%s: lane %0d epoch 2 so far", what, row), words, generated, NEXT_EPOCH, direct_whole,
                 direct_after);
  endtask

  // The set is sent once lane row has closed epoch 0, so that the
  // generator already runs in epoch 1 and its tokens meet the packet's
  // flits at the east output of (row,0) in every cycle
  task automatic generator_epoch0(string what);
    send_full_config();
    send_data(6, 6, 6, 6);
    wait_lane_ends(row, 1, 2000, $sformatf("%s: epoch 0", what));
    cycles(20);
  endtask

  // Tile (row,0) forwards the packet for PE 1 of (row,1) while its own
  // generator sends tokens of the new epoch east on the same link
  task automatic test_column1_pe();
    row = seed % LANES;
    power_on();
    generator_config();
    set_through(row, 1, DIR_WEST, TO_EAST | to_pe(1));
    passing_pe1();
    generator_epoch0("column1_pe");

    // Reload set and epoch 1
    subtracting_pe1();
    queue_reload(row, 1, 1);
    send_reloads();
    send_data(5, 7, 4, 6);
    finish_generator_test("column1_pe", 1'b1, 1'b1);
  endtask

  // Two packets for (row,1) in one set: PE 1 first, then the switch, which
  // drops the straight copies so that lane row carries PE 1 alone
  task automatic test_column1_two_packets();
    row = seed % LANES;
    power_on();
    generator_config();
    set_through(row, 1, DIR_WEST, TO_EAST | to_pe(1));
    passing_pe1();
    generator_epoch0("column1_two_packets");

    // Reload set and epoch 1
    subtracting_pe1();
    set_through(row, 1, DIR_WEST, to_pe(1));
    queue_reload(row, 1, 1);
    queue_reload(row, 1, int'(TARGET_SWITCH));
    send_reloads();
    send_data(7, 5, 6, 4);
    finish_generator_test("column1_two_packets", 1'b0, 1'b0);
  endtask

  // A switch packet for (row,1) whose west input passes the generator's
  // tokens east. The packet writes the same masks, so lane row must carry
  // every generator value once, in order, in each epoch.
  task automatic test_column1_switch();
    logic [31:0] words [$];
    bit          ended;
    bit          skip [LANES];

    row = seed % LANES;
    power_on();
    generator_config();
    generator_epoch0("column1_switch");

    // Reload set and epoch 1
    queue_reload(row, 1, int'(TARGET_SWITCH), 1 << DIR_WEST);
    send_reloads();
    send_data(4, 6, 7, 5);
    wait_epochs(2, 4000, "column1_switch: epoch 1 after the reload");
    cycles(200);

    // Lanes
    foreach (skip[r])
      skip[r] = r == row;
    check_pass_lanes(2, skip);
    for (int e = 0; e < 3; e++) begin
      epoch_words(row, e, words, ended);
      if (e < 2 && !ended)
        fail($sformatf("column1_switch: lane %0d never ended epoch %0d", row, e));
      if (e < 2 && words.size() == 0)
        fail($sformatf("column1_switch: lane %0d epoch %0d has no generator value", row, e));
      check_prefix($sformatf("column1_switch: lane %0d epoch %0d", row, e), words, generated);
      $display("column1_switch: lane %0d epoch %0d gave %0d generator values", row, e, words.size());
    end
  endtask

  // ==========================================================================
  // Test: column 0 PE with free slots ahead of a token slot
  // ==========================================================================

  // Expected sequence of PE 0 of (row,0) in one epoch: each pass fires
  // D-1 slots on acc, then one on a west word. Once the end token is
  // pending the slots without a token operand are passed, so the runs are
  // lost from some point on, and a run may stop part way.
  typedef struct packed {
    logic [31:0] value;
    logic        token;
  } step_t;

  function automatic void paced_steps(logic [31:0] lane_in [$], ref step_t steps [$]);
    logic [31:0] acc;
    instr_t      slots [INSTR_DEPTH];
    step_t       step;
    slots = nxt.prog[tile_at(row, 0)][0];
    acc = '0;
    steps.delete();
    for (int pass = 0; pass <= lane_in.size(); pass++) begin
      for (int s = 0; s < INSTR_DEPTH - 1; s++) begin
        acc = execute(instr_op(slots[s]), acc, 32'(signed'(slots[s][IMM_LSB +: 16])), acc);
        step.value = acc;
        step.token = 1'b0;
        steps.push_back(step);
      end
      if (pass < lane_in.size()) begin
        acc = execute(instr_op(slots[INSTR_DEPTH - 1]), lane_in[pass],
                      32'(signed'(slots[INSTR_DEPTH - 1][IMM_LSB +: 16])), acc);
        step.value = acc;
        step.token = 1'b1;
        steps.push_back(step);
      end
    end
  endfunction

  function automatic bit paced_match(logic [31:0] words [$], step_t steps [$], ref string why);
    int index;
    bit cut;
    index = 0;
    cut = 1'b0;
    foreach (words[k]) begin
      while (cut && index < steps.size() && !steps[index].token)
        index++;
      if (index < steps.size() && steps[index].value == words[k]) begin
        index++;
        continue;
      end
      if (cut) begin
        why = $sformatf("word %0d is %08h where %08h was due", k, words[k],
                        index < steps.size() ? steps[index].value : 32'h0);
        return 1'b0;
      end
      cut = 1'b1;
      while (index < steps.size() && !steps[index].token)
        index++;
      if (index < steps.size() && steps[index].value == words[k]) begin
        index++;
        continue;
      end
      why = $sformatf("word %0d is %08h where %08h was due", k, words[k],
                      index < steps.size() ? steps[index].value : 32'h0);
      return 1'b0;
    end
    for (int k = index; k < steps.size(); k++)
      if (steps[k].token) begin
        why = $sformatf("result %08h of a west word missing after %0d words", steps[k].value, words.size());
        return 1'b0;
      end
    return 1'b1;
  endfunction

  function automatic void undo_program(bit subtract, logic [31:0] results [$], ref logic [31:0] tokens [$]);
    if (subtract)
      undo_subtract(results, tokens);
    else
      tokens = results;
  endfunction

  // A reload epoch is a prefix through the old program followed by the
  // results of the new one. The west words of the epoch enter after the
  // release, so every result of a west word meets the new program.
  function automatic void check_paced_epoch(int epoch, bit old_subtract, bit new_subtract, bit reloaded);
    logic [31:0] words [$];
    logic [31:0] tokens [$];
    step_t       steps [$];
    bit          ended;
    bit          found;
    string       why;
    string       first_why;
    int          split;
    epoch_words(row, epoch, words, ended);
    paced_steps(sent[epoch].words[row], steps);
    if (!ended)
      fail($sformatf("column0_no_generator: lane %0d never ended epoch %0d, %0d words seen", row, epoch,
                     words.size()));
    if (!reloaded) begin
      undo_program(old_subtract, words, tokens);
      if (!paced_match(tokens, steps, why))
        fail($sformatf("column0_no_generator: lane %0d epoch %0d: %s", row, epoch, why));
      return;
    end
    found = 1'b0;
    first_why = "fewer results than west words";
    for (split = 0; split + sent[epoch].words[row].size() <= words.size(); split++) begin
      logic [31:0] values [$];
      logic [31:0] older [$];
      logic [31:0] fresh [$];
      foreach (words[k])
        if (k < split)
          older.push_back(words[k]);
        else
          fresh.push_back(words[k]);
      undo_program(old_subtract, older, values);
      undo_program(new_subtract, fresh, tokens);
      foreach (tokens[k])
        values.push_back(tokens[k]);
      if (paced_match(values, steps, why)) begin
        found = 1'b1;
        break;
      end
      if (split == 0)
        first_why = why;
    end
    if (!found)
      fail($sformatf("column0_no_generator: lane %0d epoch %0d (%0d words:%s) is no prefix through the old program followed by results of the new one; all new: %s",
                     row, epoch, words.size(), word_list(words, 0), first_why));
    else
      $display("column0_no_generator: lane %0d epoch %0d: %0d words through the old program, %0d through the new",
               row, epoch, split, words.size() - split);
  endfunction

  // The new epoch's D-1 tokens leave PE 0 as soon as it ends the old epoch,
  // which is set by how many west words it still holds when the end token
  // arrives. The epochs sweep that count and the distance of the header
  // behind the end token (headers of no target for (row,0)), so that the
  // tokens meet the flits of the packet for PE 1 at the east output.
  localparam int SWEEP = 8;

  task automatic test_column0_no_generator();
    logic [31:0] words [$];
    logic [31:0] tokens [$];
    logic [31:0] none [$];
    step_t       steps [$];
    bit          ended;
    bit          skip [LANES];
    int          counts [LANES];
    bit          subtract [SWEEP + 1];

    row = seed % LANES;
    power_on();
    pass_all();
    set_through(row, 0, DIR_WEST, to_pe(0));
    for (int s = 0; s < INSTR_DEPTH - 1; s++)
      set_slot(row, 0, 0, s, op_acc(OP_ADD, 16'(11 + 2 * s), 1'b1, TO_EAST));
    set_slot(row, 0, 0, INSTR_DEPTH - 1, op_token(OP_ADD, DIR_WEST, 16'h0101, 1'b1, TO_EAST));
    set_through(row, 1, DIR_WEST, to_pe(1));
    passing_pe1();
    send_full_config();
    subtract[0] = 1'b0;

    // One reload set after each epoch
    for (int e = 0; e < SWEEP; e++) begin
      counts = '{4, 4, 4, 4};
      counts[row] = 1 + e % 4;
      send_counts(counts);
      subtract[e + 1] = !subtract[e];
      if (subtract[e + 1])
        subtracting_pe1();
      else
        passing_pe1();
      for (int k = 0; k < e / 4; k++)
        queue_reload(row, 0, 5, 0);
      queue_reload(row, 1, 1);
      send_reloads();
    end
    send_data(4, 4, 4, 4);
    wait_epochs(SWEEP + 1, 3000 + 400 * SWEEP, "column0_no_generator: reload epochs");
    cycles(200);

    // Lanes
    foreach (skip[r])
      skip[r] = r == row;
    check_pass_lanes(SWEEP + 1, skip);

    check_paced_epoch(0, subtract[0], subtract[0], 1'b0);
    for (int e = 1; e <= SWEEP; e++)
      check_paced_epoch(e, subtract[e - 1], subtract[e], 1'b1);

    // One run from acc 0 in the open epoch
    epoch_words(row, SWEEP + 1, words, ended);
    undo_program(subtract[SWEEP], words, tokens);
    paced_steps(none, steps);
    if (ended || tokens.size() != INSTR_DEPTH - 1)
      fail($sformatf("column0_no_generator: lane %0d epoch %0d gave %0d words and end %0d, %0d words and no end expected",
                     row, SWEEP + 1, words.size(), ended, INSTR_DEPTH - 1));
    else
      foreach (tokens[k])
        if (tokens[k] != steps[k].value) begin
          fail($sformatf("column0_no_generator: lane %0d epoch %0d word %0d (%08h) gives %08h, %08h expected", row,
                         SWEEP + 1, k, words[k], tokens[k], steps[k].value));
          break;
        end
  endtask

  // ==========================================================================
  // Test: token of the new epoch during the slot writes
  // ==========================================================================

  // PE 0 of (row-1,1) fires its only slot once every INSTR_DEPTH cycles and
  // sends imm, 2 imm, 3 imm and so on south in each epoch. PE 1 of (row,1)
  // passes them east from slot 0 in program A and from slot D-1 in program
  // B, so from the first slot write of a reload from A to B until the last
  // no slot names the north input. A token is at risk only on its way to
  // the port during the writes, so later sets wait for the egress to close
  // the epoch and then a delay that steps through the generator's period.
  localparam logic [15:0] STEP = 16'h4A4F;

  function automatic void program_a();
    nxt.clear_pe(tile_at(row, 1), 1);
    set_slot(row, 1, 1, 0, op_token(OP_PASS, DIR_NORTH, 16'h0, 1'b1, TO_EAST, 1'b1));
  endfunction

  function automatic void program_b();
    nxt.clear_pe(tile_at(row, 1), 1);
    set_slot(row, 1, 1, INSTR_DEPTH - 1, op_token(OP_PASS, DIR_NORTH, 16'h0, 1'b1, TO_EAST, 1'b1));
  endfunction

  task automatic test_held_token();
    logic [31:0] words [$];
    bit          ended;
    bit          skip [LANES];
    int          counts [LANES];
    int          epochs;

    row = 1 + seed % (LANES - 1);
    power_on();
    pass_all();
    set_through(row - 1, 1, DIR_WEST, TO_EAST | to_pe(0));
    set_slot(row - 1, 1, 0, 0, op_acc(OP_ADD, STEP, 1'b1, TO_SOUTH));
    set_through(row, 1, DIR_NORTH, to_pe(1));
    program_a();
    send_full_config();
    counts = '{6, 6, 6, 6};
    counts[row] = 0;
    send_counts(counts);
    program_b();
    queue_reload(row, 1, 1);
    send_reloads();
    send_counts(counts);
    epochs = 2;

    // Sets after the egress has closed each epoch
    for (int delay = 0; delay < INSTR_DEPTH; delay++)
      for (int half = 0; half < 2; half++) begin
        wait_lane_ends(row, epochs - 1, 3000, $sformatf("held_token: epoch %0d", epochs - 2));
        if (half == 1)
          cycles(delay);
        if (half == 0)
          program_a();
        else
          program_b();
        queue_reload(row, 1, 1);
        send_reloads();
        send_counts(counts);
        epochs++;
      end
    wait_epochs(epochs, 3000, "held_token: reload epochs");
    cycles(200);

    // Lanes
    foreach (skip[r])
      skip[r] = r == row;
    check_pass_lanes(epochs, skip);

    // Lane row, last epoch still open
    for (int e = 0; e <= epochs; e++) begin
      epoch_words(row, e, words, ended);
      if (e < epochs && !ended)
        fail($sformatf("held_token: lane %0d never ended epoch %0d", row, e));
      if (e < epochs && words.size() == 0)
        fail($sformatf("held_token: lane %0d epoch %0d has no word", row, e));
      foreach (words[k])
        if (words[k] != 32'(k + 1) * 32'(STEP)) begin
          fail($sformatf("held_token: lane %0d epoch %0d word %0d is %08h, %08h expected (%0d x %04h), seen:%s", row,
                         e, k, words[k], 32'(k + 1) * 32'(STEP), k + 1, STEP, word_list(words, k > 2 ? k - 2 : 0)));
          break;
        end
      $display("held_token: lane %0d epoch %0d gave %0d multiples of %04h", row, e, words.size(), STEP);
    end
  endtask

  // ==========================================================================
  // Test: expect bit on a PE with no route
  // ==========================================================================

  // Lane row carries every word twice, straight and through PE 1, in an
  // order between the two that is free. PE 1 sends each word XOR key.
  function automatic void check_twice(string what, int epoch, logic [31:0] key);
    logic [31:0] words [$];
    logic [31:0] want [$];
    bit          ended;
    int          streams [2];
    want = sent[epoch].words[row];
    epoch_words(row, epoch, words, ended);
    if (!ended)
      fail($sformatf("%s: lane %0d never ended epoch %0d", what, row, epoch));
    if (words.size() != 2 * want.size()) begin
      fail($sformatf("%s: lane %0d epoch %0d gave %0d words, %0d expected", what, row, epoch, words.size(),
                     2 * want.size()));
      return;
    end
    streams = '{0, 0};
    foreach (words[k]) begin
      if (streams[0] < want.size() && words[k] == want[streams[0]])
        streams[0]++;
      else if (streams[1] < want.size() && words[k] == (want[streams[1]] ^ key))
        streams[1]++;
      else begin
        fail($sformatf("%s: lane %0d epoch %0d word %0d is %08h, next straight %08h, next through PE 1 %08h", what,
                       row, epoch, k, words[k], want[streams[0] < want.size() ? streams[0] : 0],
                       want[streams[1] < want.size() ? streams[1] : 0] ^ key));
        return;
      end
    end
  endfunction

  // PE 0 of (row,column) takes every west word and sends nothing. Its
  // route union is 0, yet it ends every epoch and moves E(4), so the expect
  // bit 4 of the switch packet in the first set and of the PE packet in
  // the second must both be met.
  task automatic test_expect_sink();
    int          column;
    bit          skip [LANES];
    logic [31:0] key;

    row = seed % LANES;
    column = (seed / LANES) % COLUMNS;
    power_on();
    pass_all();
    set_through(row, column, DIR_WEST, TO_EAST | to_pe(0));
    for (int s = 0; s < INSTR_DEPTH; s++)
      set_slot(row, column, 0, s, op_token(OP_ADD, DIR_WEST, 16'(s + 1), 1'b1, 8'h00, s == INSTR_DEPTH - 1));
    send_full_config();
    send_data(5, 6, 7, 8);
    send_data(8, 7, 6, 5);
    wait_epochs(2, 3000, "expect_sink: epochs 0 and 1");

    // Switch packet waits for the sink's end token of epoch 1
    set_through(row, column, DIR_WEST, TO_EAST | to_pe(0) | to_pe(1));
    set_slot(row, column, 1, 0, op_token(OP_PASS, DIR_WEST, 16'h0, 1'b1, TO_EAST));
    queue_reload(row, column, int'(TARGET_SWITCH), 1 << (NEIGHBORS + 0));
    queue_reload(row, column, 1);
    send_reloads();
    send_data(6, 6, 6, 6);
    wait_epochs(3, 3000, "expect_sink: switch packet with expect bit 4");

    // PE packet waits for the sink's end token of epoch 2
    key = 32'h0000_3C3C;
    set_slot(row, column, 1, 0, op_token(OP_XOR, DIR_WEST, key[15:0], 1'b1, TO_EAST));
    queue_reload(row, column, 1, 1 << (NEIGHBORS + 0));
    send_reloads();
    send_data(5, 5, 5, 5);
    wait_epochs(4, 3000, "expect_sink: PE packet with expect bit 4");
    cycles(100);

    // Lanes

    foreach (skip[r])
      skip[r] = r == row;
    check_pass_lanes(4, skip);
    for (int e = 0; e < 2; e++)
      check_lane_exact(row, e, sent[e].words[row]);
    check_twice("expect_sink", 2, 32'h0);
    check_twice("expect_sink", 3, key);
  endtask

  // ==========================================================================
  // Output of one PE across a reload
  // ==========================================================================

  // PASS of every west word, one in every period cycles
  function automatic void slow_pass(int row_index, int column, int pe, int period, logic [7:0] route);
    nxt.clear_pe(tile_at(row_index, column), pe);
    set_slot(row_index, column, pe, period - 1, op_token(OP_PASS, DIR_WEST, 16'h0, 1'b1, route));
  endfunction

  // Results of one program on the first values of its source
  function automatic void check_program_prefix(string what, logic [31:0] words [$], bit subtract,
                                               logic [31:0] values [$], int least);
    logic [31:0] tokens [$];
    undo_program(subtract, words, tokens);
    if (tokens.size() < least)
      fail($sformatf("%s: %0d words, at least %0d expected", what, tokens.size(), least));
    foreach (tokens[k])
      if (k >= values.size() || tokens[k] != values[k]) begin
        fail($sformatf("%s: word %0d (%08h) comes from %08h where source value %0d is %08h, seen:%s", what, k,
                       words[k], tokens[k], k, k < values.size() ? values[k] : 32'h0,
                       word_list(words, k > 2 ? k - 2 : 0)));
        return;
      end
  endfunction

  // A reload epoch of an output that carries one PE alone: results of the
  // old program on the first source values, then results of the new one
  // on the values that follow. PASS keeps the positive source values and
  // acc - token makes negative ones, so bit 31 marks the split. A source
  // that is reloaded in the same set runs on from its old sequence into
  // its new one, which starts again from acc 0.
  function automatic void check_reload_stream(string what, logic [31:0] words [$], bit old_subtract,
                                              bit new_subtract, logic [31:0] old_values [$],
                                              logic [31:0] new_values [$], bit old_allowed);
    logic [31:0] older [$];
    logic [31:0] fresh [$];
    logic [31:0] tokens [$];
    int          split;
    int          change;
    bit          found;

    split = 0;
    while (split < words.size() && words[split][31] == old_subtract)
      split++;
    foreach (words[k])
      if (k < split)
        older.push_back(words[k]);
      else
        fresh.push_back(words[k]);
    foreach (fresh[k])
      if (fresh[k][31] != new_subtract) begin
        fail($sformatf("%s: word %0d (%08h) of the old program follows %0d results of the new one", what,
                       split + k, fresh[k], k));
        return;
      end
    if (!old_allowed && split != 0)
      fail($sformatf("%s: %0d results of the old program, none expected", what, split));
    if (fresh.size() == 0) begin
      fail($sformatf("%s: no result of the new program among %0d words", what, words.size()));
      return;
    end
    check_program_prefix($sformatf("%s, old program", what), older, old_subtract, old_values, 0);

    // Source values through the new program
    undo_program(new_subtract, fresh, tokens);
    found = 1'b0;
    for (change = 0; change <= tokens.size(); change++) begin
      bit match;
      match = 1'b1;
      for (int k = 0; k < tokens.size() && match; k++)
        if (k < change)
          match = split + k < old_values.size() && tokens[k] == old_values[split + k];
        else
          match = k - change < new_values.size() && tokens[k] == new_values[k - change];
      if (match) begin
        found = 1'b1;
        break;
      end
    end
    if (!found) begin
      string expected;
      expected = $sformatf("source values from value %0d are%s", split, word_list(old_values, split));
      if (new_values.size() != 0)
        expected = {expected, $sformatf(", the reloaded source starts with%s", word_list(new_values, 0))};
      fail($sformatf("%s: new program results%s give tokens%s, where %s", what, word_list(fresh, 0),
                     word_list(tokens, 0), expected));
      return;
    end
    if (new_values.size() != 0 && change == tokens.size())
      fail($sformatf("%s: no value of the reloaded source among %0d tokens", what, tokens.size()));
    if (new_values.size() != 0)
      $display("%s: %0d results of the old program, %0d of the new one, %0d of them on the old source values",
               what, split, fresh.size(), change);
    else
      $display("%s: %0d results of the old program, %0d of the new one", what, split, fresh.size());
  endfunction

  function automatic void lane_epoch(string what, int epoch, bit closed, ref logic [31:0] words [$]);
    bit ended;
    epoch_words(row, epoch, words, ended);
    if (closed && !ended)
      fail($sformatf("%s: lane %0d never ended epoch %0d, %0d words seen", what, row, epoch, words.size()));
    if (!closed && ended)
      fail($sformatf("%s: lane %0d ended epoch %0d, which the ingress never closed", what, row, epoch));
  endfunction

  // ==========================================================================
  // Test: column-0 packet ahead of a column-1 packet
  // ==========================================================================

  // PE 0 of (row,0) is a generator that runs in epoch 1 when one set
  // reloads it and then PE 1 of (row,1). PE 1 passes a token only every D
  // cycles, so PE 0 still holds results of epoch 1 in its result path when
  // its header is taken. Once the header for (row,1) has passed, the east
  // hold keeps them, so the ingress must send that header only after the
  // packet for (row,0) has been applied.
  task automatic test_column0_then_column1();
    logic [31:0] words [$];
    logic [31:0] fresh [$];
    bit          skip [LANES];

    row = seed % LANES;
    power_on();
    generator_config();
    set_through(row, 1, DIR_WEST, to_pe(1));
    slow_pass(row, 1, 1, INSTR_DEPTH, TO_EAST);
    generator_epoch0("column0_then_column1");

    // Reload set, column 0 first
    nxt.clear_pe(tile_at(row, 0), 0);
    set_slot(row, 0, 0, 0, op_acc(OP_ADD, 16'(9 + seed % 4), 1'b1, TO_EAST, 1'b1));
    free_words(nxt.prog[tile_at(row, 0)][0], VALUES, fresh);
    queue_reload(row, 0, 0);
    subtracting_pe1();
    queue_reload(row, 1, 1);
    send_reloads();
    send_data(5, 7, 4, 6);
    wait_epochs(2, 4000, "column0_then_column1: epoch 1 after the reload");
    cycles(200);

    // Other lanes
    foreach (skip[r])
      skip[r] = r == row;
    check_pass_lanes(2, skip);

    // Lane row
    lane_epoch("column0_then_column1", 0, 1'b1, words);
    check_program_prefix($sformatf("column0_then_column1: lane %0d epoch 0", row), words, 1'b0, generated, 1);
    lane_epoch("column0_then_column1", 1, 1'b1, words);
    check_reload_stream($sformatf("column0_then_column1: lane %0d epoch 1", row), words, 1'b0, 1'b1, generated,
                        fresh, 1'b1);
    lane_epoch("column0_then_column1", 2, 1'b0, words);
    check_program_prefix($sformatf("column0_then_column1: lane %0d epoch 2 so far", row), words, 1'b1, fresh, 0);
  endtask

  // ==========================================================================
  // Test: column-1 consumer's packet before its column-0 producer's
  // ==========================================================================

  // The same set as column0_then_column1 with the packet for PE 1 of
  // (row,1) first. PE 1 is held from its header and takes the generator's
  // new-epoch tokens only into the room of its queue, so the rest wait in
  // the generator's result path when its header arrives. The generator's
  // drain does not wait for them, and they leave by the old route after
  // its write.
  task automatic test_column1_then_column0();
    logic [31:0] words [$];
    logic [31:0] fresh [$];
    bit          skip [LANES];

    row = seed % LANES;
    power_on();
    generator_config();
    set_through(row, 1, DIR_WEST, to_pe(1));
    slow_pass(row, 1, 1, INSTR_DEPTH, TO_EAST);
    generator_epoch0("column1_then_column0");

    // Reload set, column 1 first
    nxt.clear_pe(tile_at(row, 0), 0);
    set_slot(row, 0, 0, 0, op_acc(OP_ADD, 16'(9 + seed % 4), 1'b1, TO_EAST, 1'b1));
    free_words(nxt.prog[tile_at(row, 0)][0], VALUES, fresh);
    subtracting_pe1();
    queue_reload(row, 1, 1);
    queue_reload(row, 0, 0);
    send_reloads();
    send_data(5, 7, 4, 6);
    wait_epochs(2, 4000, "column1_then_column0: epoch 1 after the reload");
    cycles(200);

    // Other lanes
    foreach (skip[r])
      skip[r] = r == row;
    check_pass_lanes(2, skip);

    // Lane row
    lane_epoch("column1_then_column0", 0, 1'b1, words);
    check_program_prefix($sformatf("column1_then_column0: lane %0d epoch 0", row), words, 1'b0, generated, 1);
    lane_epoch("column1_then_column0", 1, 1'b1, words);
    check_reload_stream($sformatf("column1_then_column0: lane %0d epoch 1", row), words, 1'b0, 1'b1, generated,
                        fresh, 1'b1);
    lane_epoch("column1_then_column0", 2, 1'b0, words);
    check_program_prefix($sformatf("column1_then_column0: lane %0d epoch 2 so far", row), words, 1'b1, fresh, 0);
  endtask

  // ==========================================================================
  // Test: generator ahead of a column-1 set, as in the protocol model
  // ==========================================================================

  // PE 0 of (row,0) fires one free slot and shares the east output with
  // the west input, which carries end tokens alone because every data
  // packet is empty. The set for PE 1 of (row,1) follows the first end
  // token straight away, so the generator's first results of epoch 1 meet
  // the packet at the east output.
  task automatic test_model_column1();
    logic [31:0] words [$];
    logic [31:0] none [$];
    bit          skip [LANES];

    row = seed % LANES;
    power_on();
    pass_all();
    set_through(row, 0, DIR_WEST, TO_EAST | to_pe(0));
    set_slot(row, 0, 0, 0, op_acc(OP_ADD, 16'(7 + 2 * (seed % 4)), 1'b1, TO_EAST, 1'b1));
    free_words(nxt.prog[tile_at(row, 0)][0], VALUES, generated);
    set_through(row, 1, DIR_WEST, to_pe(1));
    nxt.clear_pe(tile_at(row, 1), 1);
    set_slot(row, 1, 1, 0, op_token(OP_PASS, DIR_WEST, 16'h0, 1'b1, TO_EAST));
    send_full_config();

    // Empty epoch, reload set, two empty epochs
    send_data(0, 0, 0, 0);
    subtracting_pe1();
    queue_reload(row, 1, 1);
    send_reloads();
    send_data(0, 0, 0, 0);
    send_data(0, 0, 0, 0);
    wait_epochs(3, 4000, "model_column1: epochs 0 to 2");
    cycles(200);

    // Lanes
    foreach (skip[r])
      skip[r] = r == row;
    check_pass_lanes(3, skip);
    lane_epoch("model_column1", 0, 1'b1, words);
    check_program_prefix($sformatf("model_column1: lane %0d epoch 0", row), words, 1'b0, generated, 0);
    lane_epoch("model_column1", 1, 1'b1, words);
    check_reload_stream($sformatf("model_column1: lane %0d epoch 1", row), words, 1'b0, 1'b1, generated, none,
                        1'b1);
    lane_epoch("model_column1", 2, 1'b1, words);
    check_program_prefix($sformatf("model_column1: lane %0d epoch 2", row), words, 1'b1, generated, 1);
    lane_epoch("model_column1", 3, 1'b0, words);
    check_program_prefix($sformatf("model_column1: lane %0d epoch 3 so far", row), words, 1'b1, generated, 0);
  endtask

  // ==========================================================================
  // Test: old tokens at a held PE
  // ==========================================================================

  // PE 1 of (row,0) takes generator PE 2 of the same tile, and its north
  // input brings lane row-1 through a PE of (row-1,0) that passes one word
  // every SLOW_PERIOD cycles, so the old epoch of that lane still arrives
  // long after the header on lane row. No program of PE 1 names north. A
  // north token queued under the hold would stay there, or fill the queue
  // and stop the north route before its end token, and the run would hang.
  // Tokens of the new epoch from PE 2 wait behind the north end token, so
  // they reach the held PE 1 just before and during its slot writes.
  //
  // The first set loads PE 1 from its reset state. Such a PE counts as
  // drained at once, so its expect mask also names north. Without that bit
  // the end token of the old north epoch would reach PE 1 after the write
  // and end its new epoch.
  localparam int SLOW_PERIOD = 3;
  localparam int SLOW_WORDS  = 24;

  task automatic test_held_discard();
    logic [31:0] words [$];
    logic [31:0] none [$];
    bit          skip [LANES];
    int          counts [LANES];
    logic [7:0]  expect_mask;

    row = 1 + seed % (LANES - 1);
    power_on();
    pass_all();
    set_through(row - 1, 0, DIR_WEST, to_pe(0));
    slow_pass(row - 1, 0, 0, SLOW_PERIOD, TO_EAST | TO_SOUTH);
    set_through(row, 0, DIR_NORTH, to_pe(1));
    set_through(row, 0, DIR_WEST, TO_EAST | to_pe(2));
    for (int s = 0; s < INSTR_DEPTH; s++)
      set_slot(row, 0, 2, s, op_acc(OP_ADD, 16'(3 + 4 * s + seed % 3), 1'b1, to_pe(1)));
    free_words(nxt.prog[tile_at(row, 0)][2], VALUES, generated);
    send_full_config();
    counts = '{4, 4, 4, 4};
    counts[row - 1] = SLOW_WORDS;
    counts[row] = 0;
    send_counts(counts);

    // First set: PE 1 from its reset state to acc - token of PE 2
    nxt.clear_pe(tile_at(row, 0), 1);
    set_slot(row, 0, 1, 0, subtract_from_acc(NEIGHBORS + 2));
    expect_mask = expect_for(tile_at(row, 0), 1);
    expect_mask[DIR_NORTH] = 1'b1;
    queue_reload(row, 0, 1, int'(expect_mask));
    send_reloads();
    send_counts(counts);

    // Second set: PASS of PE 2
    nxt.clear_pe(tile_at(row, 0), 1);
    set_slot(row, 0, 1, 0, op_token(OP_PASS, NEIGHBORS + 2, 16'h0, 1'b1, TO_EAST));
    queue_reload(row, 0, 1);
    send_reloads();
    send_counts(counts);
    wait_epochs(3, 4000, "held_discard: epochs 0 to 2");
    cycles(200);

    // Lanes, row-1 included
    foreach (skip[r])
      skip[r] = r == row;
    check_pass_lanes(3, skip);

    // Lane row
    lane_epoch("held_discard", 0, 1'b1, words);
    if (words.size() != 0)
      fail($sformatf("held_discard: lane %0d epoch 0 has %0d words before PE 1 has a program", row, words.size()));
    lane_epoch("held_discard", 1, 1'b1, words);
    check_reload_stream($sformatf("held_discard: lane %0d epoch 1", row), words, 1'b0, 1'b1, generated, none, 1'b0);
    lane_epoch("held_discard", 2, 1'b1, words);
    check_reload_stream($sformatf("held_discard: lane %0d epoch 2", row), words, 1'b1, 1'b0, generated, none, 1'b1);
    lane_epoch("held_discard", 3, 1'b0, words);
    check_program_prefix($sformatf("held_discard: lane %0d epoch 3 so far", row), words, 1'b0, generated, 0);
  endtask

  // ==========================================================================
  // Test: next epoch queued behind a full result path
  // ==========================================================================

  // PE 3 of (row,1) passes the words of one input east, and the seed picks
  // the input: north or south from a neighbour row that also keeps its own
  // lane, west, or the result of PE 0, 1 or 2, which pass the west words.
  // For the east input, PE 0 of (row,1) sends lane row back west, and PE 3
  // of (row,0) passes it south onto lane row+1.
  // The egress is stalled while three data packets enter, so the PE takes
  // the end token of epoch 0 with results still queued and tokens of epoch
  // 1 behind it. Those tokens must wait until epoch 0 has ended at the PE.
  task automatic test_epoch_boundary();
    int  input_port;
    int  column;
    int  source_lane;
    int  output_lane;
    int  counts [LANES];
    bit  skip [LANES];

    input_port = seed % PORTS;
    row = 1 + (seed / PORTS) % 2;
    column = 1;
    source_lane = row;
    output_lane = row;
    counts = '{24, 24, 24, 24};
    power_on();
    pass_all();
    case (input_port)
      DIR_NORTH: begin
        source_lane = row - 1;
        set_through(row - 1, 1, DIR_WEST, TO_EAST | TO_SOUTH);
        set_through(row, 1, DIR_NORTH, to_pe(3));
      end
      DIR_SOUTH: begin
        source_lane = row + 1;
        set_through(row + 1, 1, DIR_WEST, TO_EAST | TO_NORTH);
        set_through(row, 1, DIR_SOUTH, to_pe(3));
      end
      DIR_WEST: begin
        set_through(row, 1, DIR_WEST, to_pe(3));
      end
      DIR_EAST: begin
        column = 0;
        source_lane = row;
        output_lane = row + 1;
        set_through(row, 1, DIR_WEST, TO_EAST | to_pe(0));
        nxt.clear_pe(tile_at(row, 1), 0);
        set_slot(row, 1, 0, 0, op_token(OP_PASS, DIR_WEST, 16'h0, 1'b1, TO_WEST, 1'b1));
        set_through(row, 0, DIR_EAST, to_pe(3));
        set_through(row + 1, 0, DIR_NORTH, TO_EAST);
      end
      NEIGHBORS + 0, NEIGHBORS + 1, NEIGHBORS + 2: begin
        set_through(row, 1, DIR_WEST, to_pe(input_port - NEIGHBORS));
        nxt.clear_pe(tile_at(row, 1), input_port - NEIGHBORS);
        set_slot(row, 1, input_port - NEIGHBORS, 0, op_token(OP_PASS, DIR_WEST, 16'h0, 1'b1, to_pe(3), 1'b1));
      end
      default: fail($sformatf("epoch_boundary: no case for input %0d of PE 3", input_port));
    endcase
    nxt.clear_pe(tile_at(row, column), 3);
    set_slot(row, column, 3, 0, op_token(OP_PASS, input_port, 16'h0, 1'b1, column == 0 ? TO_SOUTH : TO_EAST, 1'b1));
    send_full_config();

    // The output lane carries end tokens alone when it is not the source
    if (source_lane != output_lane)
      counts[output_lane] = 0;
    egress_stall = 1'b1;
    send_counts(counts);
    send_counts(counts);
    counts = '{8, 8, 8, 8};
    if (source_lane != output_lane)
      counts[output_lane] = 0;
    send_counts(counts);
    cycles(600);
    egress_stall = 1'b0;
    wait_epochs(3, 4000, "epoch_boundary: epochs 0 to 2");
    cycles(100);

    foreach (skip[r])
      skip[r] = r == output_lane;
    check_pass_lanes(3, skip);
    for (int e = 0; e < 3; e++)
      check_lane_exact(output_lane, e, sent[e].words[source_lane]);
  endtask

  // ==========================================================================
  // Test: epoch tag wrap at a merging output
  // ==========================================================================

  // The north output of (row,1) merges lane row, slowed by PE 0 of (row,0),
  // and lane row+1 from its south input, and (row-1,1) sends the merge east
  // on lane row-1, which carries no words of its own. Lane row+1 runs up to
  // two epochs ahead, so its flits of epoch 4 (tag 0) reach the south input
  // while lane row is still in epoch 3. They must wait for the end of epoch
  // 3 at the north output.
  task automatic test_epoch_wrap();
    localparam int EPOCHS = 6;
    int          counts [LANES];
    bit          skip [LANES];
    logic [31:0] words [$];
    logic [31:0] want [$];
    bit          ended;

    row = 1 + seed % 2;
    power_on();
    pass_all();
    set_through(row, 0, DIR_WEST, to_pe(0));
    slow_pass(row, 0, 0, INSTR_DEPTH, TO_EAST);
    set_through(row, 1, DIR_WEST, TO_NORTH | TO_EAST);
    set_through(row, 1, DIR_SOUTH, TO_NORTH);
    set_through(row + 1, 1, DIR_WEST, TO_NORTH | TO_EAST);
    set_through(row - 1, 1, DIR_SOUTH, TO_EAST);
    send_full_config();

    counts = '{4, 4, 4, 4};
    counts[row - 1] = 0;
    counts[row] = 12;
    counts[row + 1] = 1;
    for (int e = 0; e < EPOCHS; e++)
      send_counts(counts);
    wait_epochs(EPOCHS, 20000, "epoch_wrap: six epochs");
    cycles(100);

    foreach (skip[r])
      skip[r] = r == row - 1;
    check_pass_lanes(EPOCHS, skip);
    for (int e = 0; e < EPOCHS; e++) begin
      epoch_words(row - 1, e, words, ended);
      want = {sent[e].words[row], sent[e].words[row + 1]};
      words.sort();
      want.sort();
      if (!ended || words != want)
        fail($sformatf("epoch_wrap: lane %0d epoch %0d holds %0d words, %0d expected from lanes %0d and %0d",
                       row - 1, e, words.size(), want.size(), row, row + 1));
    end
  endtask

  // ==========================================================================
  // Tests: column-0 generator while a header passes east
  // ==========================================================================

  localparam int STALL_CYCLES = 4000;

  logic [31:0] renewed [$];
  logic [31:0] nothing [$];

  // Every slot ADD or XOR of acc and an immediate, picked by the seed
  function automatic void free_generator(int row_index, int column, int pe, int base, logic [7:0] route,
                                         ref logic [31:0] values [$]);
    nxt.clear_pe(tile_at(row_index, column), pe);
    for (int s = 0; s < INSTR_DEPTH; s++)
      set_slot(row_index, column, pe, s, op_acc($urandom_range(1) ? OP_XOR : OP_ADD,
                                                16'(base + 4 * s + $urandom_range(3)), 1'b1, route));
    free_words(nxt.prog[tile_at(row_index, column)][pe], VALUES, values);
  endfunction

  function automatic void random_counts(ref int counts [LANES]);
    foreach (counts[r])
      counts[r] = $urandom_range(3, 8);
  endfunction

  // The ingress keeps the data packet behind a set until the release, so a
  // lane that passes its own words shows whether the release came
  function automatic void check_released(string what, int lane, int epoch);
    logic [31:0] words [$];
    bit          ended;
    epoch_words(lane, epoch, words, ended);
    if (words.size() == 0 && !ended)
      fail($sformatf("%s: the set of epoch %0d is never released, lane %0d shows no word of epoch %0d", what, epoch,
                     lane, epoch));
  endfunction

  // One epoch of a lane that merges its own words with a generator. Every
  // lane word must come in order, and the other words must be a prefix of
  // the old program followed by a prefix of the new one, both from acc 0.
  // A generator value equal to the next lane word is taken as the lane
  // word, which random lane words make unlikely.
  function automatic void check_generator_lane(string what, logic [31:0] words [$], logic [31:0] plain [$],
                                               logic [31:0] older [$], logic [31:0] newer [$], bit closed);
    logic [31:0] made [$];
    int          taken;
    int          matched;
    int          split;
    bit          found;

    taken = 0;
    foreach (words[k])
      if (taken < plain.size() && words[k] == plain[taken])
        taken++;
      else
        made.push_back(words[k]);
    if (closed && taken != plain.size())
      fail($sformatf("%s: %0d of %0d lane words, %08h is missing", what, taken, plain.size(), plain[taken]));

    // Longest old prefix first
    matched = 0;
    while (matched < made.size() && matched < older.size() && made[matched] == older[matched])
      matched++;
    found = 1'b0;
    split = matched;
    while (!found && split >= 0) begin
      found = 1'b1;
      for (int k = split; k < made.size() && found; k++)
        found = k - split < newer.size() && made[k] == newer[k - split];
      if (!found)
        split--;
    end
    if (!found) begin
      fail($sformatf("%s: generator words from word %0d are%s, where the old program gives%s and the new one starts with%s",
                     what, matched > 2 ? matched - 2 : 0, word_list(made, matched > 2 ? matched - 2 : 0),
                     word_list(older, matched > 2 ? matched - 2 : 0), word_list(newer, 0)));
      return;
    end
    if (newer.size() == 0) begin
      $display("%s: %0d lane words, %0d generator words", what, taken, made.size());
      return;
    end
    if (split == made.size())
      fail($sformatf("%s: no result of the new program among %0d generator words", what, made.size()));
    $display("%s: %0d lane words, %0d generator words of the old program and %0d of the new one", what, taken,
             split, made.size() - split);
  endfunction

  // Lane row words are expected beside the generator unless own_words is 0
  task automatic check_generator_epochs(string what, logic [31:0] older [$], bit own_words = 1'b1);
    logic [31:0] words [$];
    string       label;
    for (int e = 0; e < 3; e++) begin
      label = $sformatf("%s: lane %0d epoch %0d", what, row, e);
      if (e == 2)
        label = {label, " so far"};
      lane_epoch(what, e, e < 2, words);
      check_generator_lane(label, words, own_words && e < 2 ? sent[e].words[row] : nothing,
                           e < 2 ? older : renewed, e == 1 ? renewed : nothing, e < 2);
    end
  endtask

  // PE 0 of (2,0) generates south into the north input of (3,0), which
  // merges it east with lane 3. The set reloads PE 2 of (3,1), so (3,0)
  // forwards a header east while the generator already sends tokens of
  // epoch 1 to its north input. On lane 2 the packet for the generator
  // follows one for PE 3 of (2,0), and its drain needs those tokens to
  // leave the result path. Odd seeds send the set once lane 3 has closed
  // epoch 0, even seeds straight behind the data packet.
  task automatic test_generator_other_row();
    bit skip [LANES];
    bit done;
    int counts [LANES];

    row = 3;
    power_on();
    pass_all();
    set_through(2, 0, DIR_WEST, TO_EAST | to_pe(0));
    free_generator(2, 0, 0, 5, TO_SOUTH, generated);
    set_through(3, 0, DIR_NORTH, TO_EAST);
    send_full_config();
    random_counts(counts);
    send_counts(counts);
    if (seed % 2 == 1) begin
      wait_lane_ends(3, 1, 2000, "generator_other_row: epoch 0");
      cycles($urandom_range(40));
    end

    // Reload set of epoch 1
    queue_reload(3, 1, 2);
    queue_reload(2, 0, 3);
    free_generator(2, 0, 0, 16'h0140, TO_SOUTH, renewed);
    queue_reload(2, 0, 0);
    send_reloads();
    random_counts(counts);
    send_counts(counts);
    wait_epochs_moving(2, STALL_CYCLES, "generator_other_row: epoch 1 after the reload", done);
    if (!done) begin
      check_released("generator_other_row", 0, 1);
      return;
    end
    cycles(200);

    // Lanes
    foreach (skip[r])
      skip[r] = r == 3;
    check_pass_lanes(2, skip);
    check_generator_epochs("generator_other_row", generated);
  endtask

  // PE 0 of (row,0) generates east, and the set of epoch 1 reloads PE 2 of
  // (row,1) ahead of the generator on the same lane, so (row,0) forwards
  // that header east before its own packet arrives.
  task automatic test_column1_first();
    bit skip [LANES];
    bit done;
    int counts [LANES];
    int other;

    row = seed % LANES;
    other = (row + 1) % LANES;
    power_on();
    generator_config();
    set_through(row, 0, DIR_WEST, TO_EAST | to_pe(0));
    generator_epoch0("column1_first");

    // Reload set, column 1 first
    queue_reload(row, 1, 2);
    free_generator(row, 0, 0, 16'h0140, TO_EAST, renewed);
    queue_reload(row, 0, 0);
    send_reloads();
    random_counts(counts);
    send_counts(counts);
    wait_epochs_moving(2, STALL_CYCLES, "column1_first: epoch 1 after the reload", done);
    if (!done) begin
      check_released("column1_first", other, 1);
      return;
    end
    cycles(200);

    // Lanes
    foreach (skip[r])
      skip[r] = r == row;
    check_pass_lanes(2, skip);
    check_generator_epochs("column1_first", generated);
  endtask

  // ==========================================================================
  // Test: token during the second packet of a set
  // ==========================================================================

  // PE 0 of (row-1,1) adds imm to acc once in every D cycles, and PE 1 and
  // PE 2 each add pairs of tokens, so one token leaves south every 4 D
  // cycles and token k of an epoch is (16 k + 10) imm. PE 1 of (row,1)
  // passes them east with program A or B (held_token), and every set loads
  // it twice, A and B in an order picked by the seed.
  localparam int PAIR_SETS = 8;

  function automatic void summing_source(logic [15:0] imm);
    int tile;
    tile = tile_at(row - 1, 1);
    set_through(row - 1, 1, DIR_WEST, TO_EAST | to_pe(0));
    nxt.clear_pe(tile, 0);
    set_slot(row - 1, 1, 0, 0, op_acc(OP_ADD, imm, 1'b1, to_pe(1)));
    for (int p = 1; p <= 2; p++) begin
      nxt.clear_pe(tile, p);
      set_slot(row - 1, 1, p, 0, instr(OP_PASS, NEIGHBORS + p - 1, 0, 1'b1, 1'b0, 1'b0, 1'b0, 8'h00, 16'h0));
      set_slot(row - 1, 1, p, 1, instr(OP_ADD, 0, NEIGHBORS + p - 1, 1'b0, 1'b1, 1'b1, 1'b1,
                                       p == 1 ? to_pe(2) : TO_SOUTH, 16'h0));
    end
  endfunction

  task automatic test_second_packet_token();
    logic [31:0] words [$];
    logic [31:0] want;
    logic [15:0] imm;
    bit          skip [LANES];
    bit          b_second [PAIR_SETS + 1];
    bit          done;
    int          counts [LANES];
    string       order;
    string       missing;

    row = 1 + seed % (LANES - 1);
    imm = 16'($urandom()) | 16'h0001;
    power_on();
    pass_all();
    summing_source(imm);
    set_through(row, 1, DIR_NORTH, to_pe(1));
    program_b();
    send_full_config();
    random_counts(counts);
    counts[row] = 0;
    send_counts(counts);

    // Sets of two packets for PE 1 of (row,1), each sent a random part of
    // the source period after the egress closes the epoch before it
    b_second[0] = 1'b0;
    for (int k = 1; k <= PAIR_SETS; k++) begin
      wait_lane_ends(row, k, STALL_CYCLES, $sformatf("second_packet_token: epoch %0d", k - 1));
      cycles($urandom_range(4 * INSTR_DEPTH - 1));
      b_second[k] = 1'($urandom_range(1));
      if (b_second[k])
        program_a();
      else
        program_b();
      queue_reload(row, 1, 1);
      if (b_second[k])
        program_b();
      else
        program_a();
      queue_reload(row, 1, 1);
      send_reloads();
      random_counts(counts);
      counts[row] = 0;
      send_counts(counts);
    end
    wait_epochs_moving(PAIR_SETS + 1, STALL_CYCLES, "second_packet_token: reload epochs", done);
    if (!done)
      return;
    cycles(200);

    // Other lanes
    foreach (skip[r])
      skip[r] = r == row;
    check_pass_lanes(PAIR_SETS + 1, skip);

    // Lane row, last epoch still open
    for (int e = 0; e <= PAIR_SETS + 1; e++) begin
      order = "no set";
      if (e >= 1 && e <= PAIR_SETS)
        order = b_second[e] ? "set A, B" : "set B, A";
      lane_epoch("second_packet_token", e, e <= PAIR_SETS, words);
      if (e >= 1 && e <= PAIR_SETS && words.size() == 0)
        fail($sformatf("second_packet_token: lane %0d epoch %0d (%s) has no word", row, e, order));
      foreach (words[k]) begin
        want = 32'(16 * k + 10) * 32'(signed'(imm));
        if (words[k] != want) begin
          missing = "";
          if (words[k] == 32'(16 * k + 26) * 32'(signed'(imm)))
            missing = ", so that word is missing";
          fail($sformatf("second_packet_token: lane %0d epoch %0d (%s) word %0d is %08h, %08h expected ((16 x %0d + 10) x %04h)%s, seen:%s",
                         row, e, order, k, words[k], want, k, imm, missing, word_list(words, k > 2 ? k - 2 : 0)));
          break;
        end
      end
      $display("second_packet_token: lane %0d epoch %0d (%s) gave %0d sums of imm %04h", row, e, order, words.size(),
               imm);
    end
  endtask

  // ==========================================================================
  // Test: new-epoch token after the commit on an input the PE never names
  // ==========================================================================

  // PE 1 of (1,1) passes the slowed lane 0 words from north, and the set
  // reloads it to acc - token on the same input. Its west input carries
  // sums from PE 2 of (1,0), one per six generator values, which no program
  // of PE 1 names. The first sum of epoch 1 comes about 36 cycles after the
  // generator ends epoch 0, so it reaches PE 1 after the commit. Extra
  // packets for the idle PE 3 keep the set from its release until then. A
  // sum queued under the hold would never leave, and epoch 1 would not end.
  localparam int HOLD_PACKETS = 3;

  task automatic test_held_after_commit();
    logic [31:0] words [$];
    bit          skip [LANES];
    bit          done;
    int          counts [LANES];
    string       label;

    row = 1;
    power_on();
    pass_all();

    // Slow lane 0 into (0,1) and the generator
    set_through(0, 0, DIR_WEST, to_pe(0));
    slow_pass(0, 0, 0, SLOW_PERIOD, TO_EAST | TO_SOUTH);
    set_through(0, 1, DIR_WEST, TO_EAST | TO_SOUTH);

    // Generator and summing relay in (1,0)
    set_through(1, 0, DIR_WEST, to_pe(0));
    set_through(1, 0, DIR_NORTH, to_pe(0));
    for (int s = 0; s < INSTR_DEPTH; s++)
      set_slot(1, 0, 0, s, op_acc(OP_ADD, 16'(3 + 2 * s + seed % 5), s == INSTR_DEPTH - 1,
                                  s == INSTR_DEPTH - 1 ? to_pe(2) : 8'h00));
    for (int s = 0; s < INSTR_DEPTH; s++)
      set_slot(1, 0, 2, s, instr(OP_ADD, 0, NEIGHBORS, 1'b0, 1'b1, 1'b0, s == INSTR_DEPTH - 1,
                                 s == INSTR_DEPTH - 1 ? TO_EAST : 8'h00, 16'h0));

    // PE 1 of (1,1)
    set_through(1, 1, DIR_WEST, to_pe(1));
    set_through(1, 1, DIR_NORTH, to_pe(1));
    set_slot(1, 1, 1, 0, op_token(OP_PASS, DIR_NORTH, 16'h0, 1'b1, TO_EAST));
    send_full_config();
    counts = '{SLOW_WORDS, SLOW_WORDS, 4, 4};
    send_counts(counts);

    // Reload set of epoch 1
    nxt.clear_pe(tile_at(1, 1), 1);
    set_slot(1, 1, 1, 0, subtract_from_acc(DIR_NORTH));
    queue_reload(1, 1, 1);
    repeat (HOLD_PACKETS)
      queue_reload(1, 1, 3);
    send_reloads();
    send_counts(counts);
    send_counts(counts);
    wait_epochs_moving(3, STALL_CYCLES, "held_after_commit: epochs 0 to 2", done);
    if (!done) begin
      check_released("held_after_commit", 0, 1);
      return;
    end
    cycles(200);

    // Other lanes
    foreach (skip[r])
      skip[r] = r == 1;
    check_pass_lanes(3, skip);

    // Lane 1
    for (int e = 0; e < 3; e++) begin
      label = $sformatf("held_after_commit: lane 1 epoch %0d", e);
      lane_epoch("held_after_commit", e, 1'b1, words);
      check_program_prefix(label, words, e > 0, sent[e].words[0], sent[e].words[0].size());
      $display("%s gave %0d words", label, words.size());
    end
    lane_epoch("held_after_commit", 3, 1'b0, words);
    if (words.size() != 0)
      fail($sformatf("held_after_commit: lane 1 has %0d words of epoch 3, which no packet carries", words.size()));
  endtask

  // ==========================================================================
  // Tests: consumer's packet ahead of its producer's
  // ==========================================================================

  // The new program of a reloaded generator has fired in the reload epoch
  // only if that epoch's end token reaches the generator after its result
  // path has room again. The lane whose end token it is carries this many
  // words in that epoch, so that its end token comes late.
  localparam int LATE_END_WORDS = 24;

  // Cycles for which the egress is held back after a set is queued, enough
  // for the set to be applied and released and the next data to enter
  localparam int EGRESS_HOLD = 400;

  task automatic wait_lane_words(int lane, int count, int limit, string what);
    int waited;
    waited = 0;
    while (seen[lane].size() < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (seen[lane].size() < count)
      fail($sformatf("%s: lane %0d shows %0d of %0d words after %0d cycles", what, lane, seen[lane].size(), count,
                     limit));
  endtask

  // PE 0 of (row,0) runs its old program in epoch 1 into PE 1 of (row,1),
  // whose packet leads the set. Held from its header, PE 1 takes the
  // generator's tokens only into its queue, so they are still in the
  // generator's result path when the generator's header arrives. The packet
  // for the idle PE 2 of (row,1) keeps that header back until PE 1 has
  // been written. PE 0 drops the lane row words, because no slot names
  // west, so the lane carries generator values alone.
  task automatic test_consumer_first();
    bit skip [LANES];
    bit done;
    int counts [LANES];

    row = seed % LANES;
    power_on();
    generator_config();
    set_through(row, 1, DIR_WEST, to_pe(1));
    slow_pass(row, 1, 1, 1, TO_EAST);
    send_full_config();
    random_counts(counts);
    send_counts(counts);
    wait_lane_ends(row, 1, 2000, "consumer_first: epoch 0");
    cycles(20);

    // Reload set, consumer first
    nxt.clear_pe(tile_at(row, 1), 1);
    set_slot(row, 1, 1, 0, op_token(OP_PASS, DIR_WEST, 16'h5A5A, 1'b1, TO_EAST));
    queue_reload(row, 1, 1);
    queue_reload(row, 1, 2);
    free_generator(row, 0, 0, 16'h0140, TO_EAST, renewed);
    queue_reload(row, 0, 0);
    send_reloads();
    random_counts(counts);
    counts[row] = LATE_END_WORDS;
    send_counts(counts);
    wait_epochs_moving(2, STALL_CYCLES, "consumer_first: epoch 1 after the reload", done);
    if (!done) begin
      check_released("consumer_first", (row + 1) % LANES, 1);
      return;
    end
    cycles(200);

    // Lanes
    foreach (skip[r])
      skip[r] = r == row;
    check_pass_lanes(2, skip);
    check_generator_epochs("consumer_first", generated, 1'b0);
  endtask

  // PE 0 of (row-1,0) generates south, and (row,0) sends its values east
  // beside the lane row words. The set starts with the packets queued for
  // row, which hold the consumer on lane row. On lane row-1 the packet for
  // the idle PE 3 of (row-1,0) keeps the generator's header back until the
  // consumer has been held for some time.
  function automatic void north_generator();
    pass_all();
    set_through(row - 1, 0, DIR_WEST, TO_EAST | to_pe(0));
    free_generator(row - 1, 0, 0, 5, TO_SOUTH, generated);
  endfunction

  task automatic north_generator_epoch0(string what);
    int counts [LANES];
    send_full_config();
    random_counts(counts);
    send_counts(counts);
    wait_lane_ends(row, 1, 2000, $sformatf("%s: epoch 0", what));
    cycles(20);
  endtask

  task automatic north_generator_reload(string what);
    bit skip [LANES];
    bit done;
    int counts [LANES];

    // Generator packet behind PE 3
    queue_reload(row - 1, 0, 3);
    free_generator(row - 1, 0, 0, 16'h0140, TO_SOUTH, renewed);
    queue_reload(row - 1, 0, 0);
    send_reloads();
    random_counts(counts);
    counts[row - 1] = LATE_END_WORDS;
    send_counts(counts);
    wait_epochs_moving(2, STALL_CYCLES, $sformatf("%s: epoch 1 after the reload", what), done);
    if (!done) begin
      check_released(what, (row + 1) % LANES, 1);
      return;
    end
    cycles(200);

    // Lanes
    foreach (skip[r])
      skip[r] = r == row;
    check_pass_lanes(2, skip);
    check_generator_epochs(what, generated);
  endtask

  // PE 1 of (row,0) passes the north tokens east and is the consumer
  task automatic test_consumer_other_row();
    row = 1 + seed % (LANES - 1);
    power_on();
    north_generator();
    set_through(row, 0, DIR_NORTH, to_pe(1));
    nxt.clear_pe(tile_at(row, 0), 1);
    set_slot(row, 0, 1, 0, op_token(OP_PASS, DIR_NORTH, 16'h0, 1'b1, TO_EAST));
    north_generator_epoch0("consumer_other_row");

    // Consumer packet on lane row
    set_slot(row, 0, 1, 0, op_token(OP_PASS, DIR_NORTH, 16'h3C3C, 1'b1, TO_EAST));
    queue_reload(row, 0, 1);
    north_generator_reload("consumer_other_row");
  endtask

  // The switch of (row,0) merges the north tokens into the lane and is the
  // consumer. Its packet writes the same masks, and under the hold no flit
  // of epoch 1 leaves its north input.
  task automatic test_switch_between();
    row = 1 + seed % (LANES - 1);
    power_on();
    north_generator();
    set_through(row, 0, DIR_NORTH, TO_EAST);
    north_generator_epoch0("switch_between");

    // Switch and idle PE 2 on lane row
    queue_reload(row, 0, int'(TARGET_SWITCH));
    queue_reload(row, 0, 2);
    north_generator_reload("switch_between");
  endtask

  // ==========================================================================
  // Test: generator moved to another output with old results queued
  // ==========================================================================

  // PE 0 of (row,1) generates east onto lane row, beside the lane row words,
  // and to PE 1, which takes one token every D cycles and sends nothing. The
  // set holds PE 1 first, and the generator's new program sends south
  // instead, where (row+1,1) now passes north east onto lane row+1. Old
  // results that wait in the generator's result path when it is written still
  // leave east, and the east output keeps lane row's end token of epoch 1
  // until they have left, so lane row must carry every old result before that
  // end token. The east output of (row,1) feeds the egress, so the bench sees
  // its order. A PE consumer on the way would hide a late token of epoch 1,
  // because it still fires on tokens of its epoch while the end token is
  // pending. Every lane has one word in epoch 1, so that the end token of
  // lane row reaches that output while results queued at the write would
  // still wait for the slow PE 1 and compete with it.
  task automatic test_route_moved();
    logic [31:0] words [$];
    bit          ended;
    bit          skip [LANES];
    bit          done;
    int          counts [LANES];
    int          below;
    string       label;

    row = seed % (LANES - 1);
    below = row + 1;
    power_on();
    pass_all();
    set_through(row, 1, DIR_WEST, TO_EAST | to_pe(0));
    free_generator(row, 1, 0, 5, TO_EAST | to_pe(1), generated);
    nxt.clear_pe(tile_at(row, 1), 1);
    set_slot(row, 1, 1, INSTR_DEPTH - 1, op_token(OP_ADD, NEIGHBORS + 0, 16'h0, 1'b0, 8'h00));
    send_full_config();
    random_counts(counts);
    send_counts(counts);
    wait_epochs(1, 2000, "route_moved: epoch 0");
    cycles(20);

    // Reload set, generator moved south
    queue_reload(row, 1, 1);
    queue_reload(row, 1, 2);
    free_generator(row, 1, 0, 16'h0140, TO_SOUTH | to_pe(1), renewed);
    queue_reload(row, 1, 0);
    set_through(below, 1, DIR_NORTH, TO_EAST);
    queue_reload(below, 1, int'(TARGET_SWITCH));
    send_reloads();
    counts = '{1, 1, 1, 1};
    send_counts(counts);
    wait_epochs_moving(2, STALL_CYCLES, "route_moved: epoch 1 after the reload", done);
    if (!done) begin
      check_released("route_moved", (row + 2) % LANES, 1);
      return;
    end
    cycles(200);

    // Other lanes
    foreach (skip[r])
      skip[r] = r == row || r == below;
    check_pass_lanes(2, skip);

    // Lane row, old program only
    for (int e = 0; e < 2; e++) begin
      lane_epoch("route_moved", e, 1'b1, words);
      check_generator_lane($sformatf("route_moved: lane %0d epoch %0d", row, e), words, sent[e].words[row],
                           generated, nothing, 1'b1);
    end
    if (words.size() <= sent[1].words[row].size())
      fail($sformatf("route_moved: lane %0d epoch 1 has no result of the old program", row));
    lane_epoch("route_moved", 2, 1'b0, words);
    if (words.size() != 0)
      fail($sformatf("route_moved: lane %0d has %0d words after its end token of epoch 1, seen:%s", row,
                     words.size(), word_list(words, 0)));

    // Lane below, new program
    check_lane_exact(below, 0, sent[0].words[below]);
    for (int e = 1; e < 3; e++) begin
      label = $sformatf("route_moved: lane %0d epoch %0d", below, e);
      epoch_words(below, e, words, ended);
      if (e == 1 && !ended)
        fail($sformatf("%s: no end token", label));
      if (e == 2 && ended)
        fail($sformatf("%s: end token of an epoch that the ingress never closed", label));
      if (e == 2 && words.size() == 0)
        fail($sformatf("%s: no result of the new program", label));
      check_generator_lane(label, words, e == 1 ? sent[e].words[below] : nothing, renewed, nothing, e == 1);
    end
  endtask

  // ==========================================================================
  // Test: moved generator with the egress held across the reload
  // ==========================================================================

  // The generator makes one result every D cycles, at the pace of PE 1, and
  // the egress is held for this many of them before the set is sent
  localparam int FILL_RESULTS = 64;

  // Cycles for lane row's data to reach (row,1) after the set is released
  localparam int DATA_CYCLES = 200;

  // The arrangement of route_moved with m_axis_tready held low across the
  // reload. The egress is held so that the east output of (row,1) has no
  // credit left when the generator is written, which keeps its old results
  // of epoch 1 in its result path until the egress runs again. Lane row's
  // two words and end token of epoch 1 then wait at (row,1), and once the
  // egress runs the output alternates between those words and the old
  // results, so the end token meets old results still queued, with results
  // of the new program queued behind them. A second set reloads PE 1, which
  // waits for the generator's end token of epoch 1.
  task automatic test_route_moved_held_egress();
    logic [31:0] words [$];
    logic [31:0] late [$];
    bit          ended;
    bit          skip [LANES];
    bit          done;
    int          counts [LANES];
    int          below;
    int          set_end;
    int          waited;
    int          closing;
    int          taken;
    string       what;
    string       label;

    what = "route_moved_held_egress";
    row = seed % (LANES - 1);
    below = row + 1;
    power_on();
    pass_all();
    set_through(row, 1, DIR_WEST, TO_EAST | to_pe(0));
    free_generator(row, 1, 0, 5, TO_EAST | to_pe(1), generated);
    nxt.clear_pe(tile_at(row, 1), 1);
    set_slot(row, 1, 1, INSTR_DEPTH - 1, op_token(OP_ADD, NEIGHBORS + 0, 16'h0, 1'b0, 8'h00));
    send_full_config();
    random_counts(counts);
    send_counts(counts);
    wait_epochs(1, 2000, $sformatf("%s: epoch 0", what));

    // Egress full before the set
    egress_stall = 1'b1;
    cycles(FILL_RESULTS * INSTR_DEPTH);

    // Set of epoch 1, generator moved south
    queue_reload(row, 1, 1);
    queue_reload(row, 1, 2);
    free_generator(row, 1, 0, 16'h0140, TO_SOUTH | to_pe(1), renewed);
    queue_reload(row, 1, 0);
    set_through(below, 1, DIR_NORTH, TO_EAST);
    queue_reload(below, 1, int'(TARGET_SWITCH));
    send_reloads();
    set_end = beats_taken + tx_queue.size();
    random_counts(counts);
    counts[row] = 2;
    send_counts(counts);

    // Set of epoch 2, PE 1 again
    queue_reload(row, 1, 1);
    send_reloads();
    random_counts(counts);
    send_counts(counts);

    // The ingress takes at most nine beats behind a set before its release,
    // so a tenth beat shows that the set of epoch 1 has been released
    waited = 0;
    while (beats_taken <= set_end + 9 && waited < STALL_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    if (beats_taken <= set_end + 9)
      fail($sformatf("%s: the set of epoch 1 is not released after %0d cycles under a held egress", what,
                     STALL_CYCLES));
    cycles(DATA_CYCLES);
    egress_stall = 1'b0;

    wait_epochs_moving(3, STALL_CYCLES, $sformatf("%s: epochs 1 and 2 after the sets", what), done);
    if (!done) begin
      check_released(what, (row + 2) % LANES, 1);
      check_released(what, (row + 2) % LANES, 2);
    end
    cycles(200);

    // Other lanes
    foreach (skip[r])
      skip[r] = r == row || r == below;
    check_pass_lanes(3, skip);

    // Lane row, one end token of epoch 1
    closing = 0;
    foreach (seen[row][k])
      closing += int'(seen[row][k].is_end && seen[row][k].tag == 2'd1);
    if (closing != 1)
      fail($sformatf("%s: lane %0d shows %0d end tokens of epoch 1", what, row, closing));

    // Lane row, old program up to that end token
    for (int e = 0; e < 2; e++) begin
      lane_epoch(what, e, 1'b1, words);
      check_generator_lane($sformatf("%s: lane %0d epoch %0d", what, row, e), words, sent[e].words[row], generated,
                           nothing, 1'b1);
    end
    if (words.size() <= sent[1].words[row].size())
      fail($sformatf("%s: lane %0d epoch 1 has no result of the old program", what, row));

    // Lane row, own words alone after it
    lane_epoch(what, 2, 1'b1, words);
    taken = 0;
    foreach (words[k])
      if (taken < sent[2].words[row].size() && words[k] == sent[2].words[row][taken])
        taken++;
      else
        late.push_back(words[k]);
    if (late.size() != 0)
      fail($sformatf("%s: lane %0d epoch 2 has %0d words that are not lane words:%s", what, row, late.size(),
                     word_list(late, 0)));
    if (taken != sent[2].words[row].size())
      fail($sformatf("%s: lane %0d epoch 2 has %0d of %0d lane words", what, row, taken, sent[2].words[row].size()));
    lane_epoch(what, 3, 1'b0, words);
    if (words.size() != 0)
      fail($sformatf("%s: lane %0d has %0d words after its end token of epoch 2, seen:%s", what, row, words.size(),
                     word_list(words, 0)));

    // Lane below, new program
    check_lane_exact(below, 0, sent[0].words[below]);
    for (int e = 1; e < 4; e++) begin
      label = $sformatf("%s: lane %0d epoch %0d", what, below, e);
      epoch_words(below, e, words, ended);
      if (e < 3 && !ended)
        fail($sformatf("%s: no end token", label));
      if (e == 3 && ended)
        fail($sformatf("%s: end token of an epoch that the ingress never closed", label));
      if (e == 3 && words.size() == 0)
        fail($sformatf("%s: no result of the new program", label));
      check_generator_lane(label, words, e < 3 ? sent[e].words[below] : nothing, renewed, nothing, e < 3);
    end
  endtask

  // ==========================================================================
  // Test: ring of two PEs opened in its own epoch
  // ==========================================================================

  // PE 0 of (row,0) sends free results to PE 1, and PE 1 passes each one
  // back to PE 0, which drops it because no slot names input 5. Each PE is
  // in the source set of the other, so the ring never ends epoch 0, and the
  // set that opens it is sent in that epoch. The packet for PE 1 goes
  // first, so the generator's results wait for it in the result path when
  // the generator's header arrives. The new PE 1 no longer sends to PE 0,
  // and lane row carries a prefix of the old values followed by the new
  // ones, all from one crossbar input.
  //
  // Without held_egress PE 0 sends east itself and PE 1 sends to PE 0 alone
  // and turns into a sink with route 0. With it, PE 1 passes the values
  // east and to PE 0 and then east alone, and the egress is held back from
  // before the set until well after its release, so PE 1 still holds
  // results for PE 0 in its result path at its write. Those results leave
  // by their old routes after the write, so lane row must show the old
  // values without a gap.
  task automatic ring_test(string what, bit held_egress);
    logic [31:0] words [$];
    logic [7:0]  generator_route;
    bit          skip [LANES];
    bit          done;
    int          counts [LANES];
    string       label;

    row = seed % LANES;
    generator_route = held_egress ? to_pe(1) : TO_EAST | to_pe(1);
    power_on();
    pass_all();
    set_through(row, 0, DIR_WEST, TO_EAST | to_pe(0));
    free_generator(row, 0, 0, 5, generator_route, generated);
    nxt.clear_pe(tile_at(row, 0), 1);
    set_slot(row, 0, 1, 0, op_token(OP_PASS, NEIGHBORS + 0, 16'h0, 1'b1,
                                    held_egress ? TO_EAST | to_pe(0) : to_pe(0)));
    send_full_config();
    wait_lane_words(row, 8, 2000, $sformatf("%s: ring in epoch 0", what));
    if (held_egress) begin
      egress_stall = 1'b1;
      cycles(200);
    end

    // Reload set of epoch 0
    nxt.clear_pe(tile_at(row, 0), 1);
    if (held_egress)
      set_slot(row, 0, 1, 0, op_token(OP_PASS, NEIGHBORS + 0, 16'h0, 1'b1, TO_EAST));
    else
      set_slot(row, 0, 1, 0, op_token(OP_ADD, NEIGHBORS + 0, 16'h0, 1'b0, 8'h00));
    queue_reload(row, 0, 1);
    free_generator(row, 0, 0, 16'h0140, generator_route, renewed);
    queue_reload(row, 0, 0);
    send_reloads();
    random_counts(counts);
    counts[row] = LATE_END_WORDS;
    send_counts(counts);
    random_counts(counts);
    send_counts(counts);
    if (held_egress) begin
      cycles(EGRESS_HOLD);
      egress_stall = 1'b0;
    end
    wait_epochs_moving(2, STALL_CYCLES, $sformatf("%s: epochs 0 and 1 after the reload", what), done);
    if (!done) begin
      check_released(what, (row + 1) % LANES, 0);
      return;
    end
    cycles(200);

    // Other lanes
    foreach (skip[r])
      skip[r] = r == row;
    check_pass_lanes(2, skip);

    // Lane row
    for (int e = 0; e < 3; e++) begin
      label = $sformatf("%s: lane %0d epoch %0d", what, row, e);
      if (e == 2)
        label = {label, " so far"};
      lane_epoch(what, e, e < 2, words);
      check_generator_lane(label, words, e < 2 ? sent[e].words[row] : nothing, e == 0 ? generated : renewed,
                           e == 0 ? renewed : nothing, e < 2);
    end
  endtask

  task automatic test_ring_reload();
    ring_test("ring_reload", 1'b0);
  endtask

  task automatic test_ring_held_egress();
    ring_test("ring_held_egress", 1'b1);
  endtask

  // ==========================================================================
  // Test: relay reloaded behind a running generator
  // ==========================================================================

  // PE 0 of (row-1,1) fires its only slot once every D cycles and sends
  // imm, 2 imm, 3 imm and so on south, and PE 1 of (row,1) passes them east
  // beside the lane row words. Each set reloads PE 1 with the same program
  // while the egress is held back, so the generator already runs in the
  // new epoch and PE 1 has a full result path at its write. Those results
  // must still leave east, so every epoch of lane row carries the whole
  // sequence from imm without a gap.
  localparam int RELAY_SETS = 3;

  task automatic stream_cycles(int count);
    repeat (count) @(posedge stream_clk);
  endtask

  task automatic test_running_generator();
    logic [31:0] words [$];
    logic [15:0] imm;
    bit          skip [LANES];
    bit          done;
    bit          closed;
    int          counts [LANES];
    string       label;

    row = 1 + seed % (LANES - 1);
    imm = 16'($urandom()) | 16'h0001;
    power_on();
    pass_all();
    set_through(row - 1, 1, DIR_WEST, TO_EAST | to_pe(0));
    set_slot(row - 1, 1, 0, 0, op_acc(OP_ADD, imm, 1'b1, TO_SOUTH));
    free_words(nxt.prog[tile_at(row - 1, 1)][0], VALUES, generated);
    set_through(row, 1, DIR_NORTH, to_pe(1));
    set_slot(row, 1, 1, 0, op_token(OP_PASS, DIR_NORTH, 16'h0, 1'b1, TO_EAST));
    send_full_config();
    random_counts(counts);
    send_counts(counts);

    // Sets under a held egress, same program with another immediate
    for (int k = 1; k <= RELAY_SETS; k++) begin
      stream_cycles($urandom_range(300, 500));
      egress_stall = 1'b1;
      stream_cycles($urandom_range(1000, 1500));
      set_slot(row, 1, 1, 0, op_token(OP_PASS, DIR_NORTH, 16'(k), 1'b1, TO_EAST));
      queue_reload(row, 1, 1);
      send_reloads();
      stream_cycles(1500);
      egress_stall = 1'b0;
      random_counts(counts);
      send_counts(counts);
    end
    wait_epochs_moving(RELAY_SETS + 1, STALL_CYCLES, "running_generator: reload epochs", done);
    if (!done) begin
      for (int k = 1; k <= RELAY_SETS; k++)
        check_released("running_generator", (row + 1) % LANES, k);
      return;
    end
    cycles(200);

    // Other lanes
    foreach (skip[r])
      skip[r] = r == row;
    check_pass_lanes(RELAY_SETS + 1, skip);

    // Lane row, last epoch still open
    for (int e = 0; e <= RELAY_SETS + 1; e++) begin
      closed = e <= RELAY_SETS;
      label = $sformatf("running_generator: lane %0d epoch %0d", row, e);
      if (!closed)
        label = {label, " so far"};
      lane_epoch("running_generator", e, closed, words);
      if (closed && words.size() <= sent[e].words[row].size())
        fail($sformatf("%s: no generator value", label));
      check_generator_lane(label, words, closed ? sent[e].words[row] : nothing, generated, nothing, closed);
    end
  endtask

  // ==========================================================================
  // Test: end tokens held at a PE operand port
  // ==========================================================================

  // PE g of (row,0) runs a free program that sends each result east and to
  // one of PE 2 and PE 3 of the same tile, which pass it south to lane
  // row+1. PE 0 of (row,1) passes a token east only every D cycles, so the
  // generator's results leave at that rate. The end tokens for the three
  // PEs come from the west input (lane row), or with the seed from the
  // south input, which carries lane row+1 north. Set k reloads the
  // generator to send to the other PE while the egress is held, so at the
  // commit its result queue still holds results of epoch k for the PE that
  // the new program drops, and the end token of epoch k must wait at that
  // PE's port until they have passed. Once the egress runs again, that PE
  // empties its queue long before the next of those results arrives. The
  // four sets hold PE 2's port for tags 1 and 3 and PE 3's for tags 2 and 0.
  localparam int PORT_SETS = 4;

  // Lane words in order, and the rest
  function automatic void drop_lane_words(logic [31:0] words [$], logic [31:0] plain [$], ref logic [31:0] made [$]);
    int taken;
    taken = 0;
    made.delete();
    foreach (words[k])
      if (taken < plain.size() && words[k] == plain[taken])
        taken++;
      else
        made.push_back(words[k]);
  endfunction

  task automatic test_held_operand_port();
    logic [31:0] programs [PORT_SETS + 1][$];
    logic [31:0] values [$];
    logic [31:0] words [$];
    logic [31:0] made [$];
    logic [31:0] older [$];
    logic [31:0] row_plain [$];
    logic [31:0] below_plain [$];
    bit          ended;
    bit          skip [LANES];
    bit          done;
    bit          from_south;
    int          counts [LANES];
    int          source;
    int          below;
    int          filler;
    int          set_end;
    int          waited;
    int          row_values;
    string       what;
    string       label;

    what = "held_operand_port";
    row = seed % (LANES - 1);
    below = row + 1;
    from_south = 1'((seed / (LANES - 1)) % 2);
    source = (seed / (2 * (LANES - 1))) % 2;
    filler = from_south ? below : row;
    power_on();
    pass_all();
    set_through(row, 0, from_south ? DIR_SOUTH : DIR_WEST, to_pe(source) | to_pe(2) | to_pe(3));
    if (from_south)
      set_through(below, 0, DIR_WEST, TO_NORTH);
    for (int pe = 2; pe < PES; pe++) begin
      nxt.clear_pe(tile_at(row, 0), pe);
      set_slot(row, 0, pe, 0, op_token(OP_PASS, NEIGHBORS + source, 16'h0, 1'b1, TO_SOUTH));
    end
    set_through(row, 1, DIR_WEST, to_pe(0));
    slow_pass(row, 1, 0, INSTR_DEPTH, TO_EAST);
    set_through(below, 0, DIR_NORTH, TO_EAST);
    free_generator(row, 0, source, 5, TO_EAST | to_pe(2), values);
    programs[0] = values;
    send_full_config();
    random_counts(counts);
    send_counts(counts);

    for (int k = 1; k <= PORT_SETS; k++) begin
      // Epoch k-1 out of the array and the generator in epoch k, with its
      // results stopped behind the held egress
      wait_epochs(k, STALL_CYCLES, $sformatf("%s: epoch %0d", what, k - 1));
      egress_stall = 1'b1;
      cycles(FILL_RESULTS * INSTR_DEPTH);

      free_generator(row, 0, source, 5 + 256 * k, TO_EAST | to_pe(2 + k % 2), values);
      programs[k] = values;
      queue_reload(row, 0, source);
      send_reloads();
      set_end = beats_taken + tx_queue.size();
      foreach (counts[r])
        counts[r] = (r == filler) ? 12 : 2;
      send_counts(counts);

      // The ingress takes at most nine beats behind a set before its
      // release, so a tenth beat shows the release. The filler lane's
      // words are discarded at the PEs, and the end token of epoch k
      // follows them.
      waited = 0;
      while (beats_taken <= set_end + 9 && waited < STALL_CYCLES) begin
        @(posedge core_clk);
        waited++;
      end
      if (beats_taken <= set_end + 9)
        fail($sformatf("%s: the set of epoch %0d is not released after %0d cycles under a held egress", what, k,
                       STALL_CYCLES));
      cycles(DATA_CYCLES);
      egress_stall = 1'b0;
    end
    wait_epochs_moving(PORT_SETS + 1, STALL_CYCLES, $sformatf("%s: epochs after the sets", what), done);
    if (!done)
      return;
    cycles(200);

    // Other lanes
    foreach (skip[r])
      skip[r] = r == row || r == below;
    check_pass_lanes(PORT_SETS + 1, skip);

    // Lane row carries the east copy, lane below the copy that one of the
    // two PEs passes, each in order and beside its own words where they
    // are not discarded. The new program of set k makes nothing in epoch k,
    // because its end token is pending before its result path has room.
    for (int e = 0; e <= PORT_SETS; e++) begin
      older = programs[e == 0 ? 0 : e - 1];
      row_plain = from_south ? sent[e].words[row] : nothing;
      below_plain = from_south ? nothing : sent[e].words[below];

      label = $sformatf("%s: lane %0d epoch %0d", what, row, e);
      lane_epoch(what, e, 1'b1, words);
      check_generator_lane(label, words, row_plain, older, nothing, 1'b1);
      drop_lane_words(words, row_plain, made);
      row_values = made.size();
      if (row_values == 0)
        fail($sformatf("%s: no generator value", label));

      label = $sformatf("%s: lane %0d epoch %0d", what, below, e);
      epoch_words(below, e, words, ended);
      if (!ended)
        fail($sformatf("%s: no end token", label));
      check_generator_lane(label, words, below_plain, older, nothing, 1'b1);
      drop_lane_words(words, below_plain, made);
      if (made.size() != row_values)
        fail($sformatf("%s: %0d generator values, lane %0d has %0d", label, made.size(), row, row_values));
    end
  endtask

  // ==========================================================================
  // Test: a route to a tied output
  // ==========================================================================

  // The configuration breaks the rule of section 7 that no route leads to
  // a tied output, to see its outcome. Tile (row-1,0) sends lane row-1
  // south, and tile (row,0) passes its north input east and to its tied
  // west output. That output sends five flits on its credits from reset:
  // two words and the end token of epoch 0, and two words of epoch 1. The
  // end token of epoch 1 then waits at the north input. The east output
  // has taken it, so lane row still ends epoch 1, but the north input
  // stays in epoch 1, and no flit of epoch 2 passes east.
  localparam int TIED_EPOCHS = 3;

  task automatic test_tied_output();
    logic [31:0] words [$];
    logic [31:0] made [$];
    bit          ended;
    int          counts [LANES];
    int          upper;
    string       what;
    string       label;

    what = "tied_output";
    row = 1 + seed % (LANES - 1);
    upper = row - 1;
    power_on();
    pass_all();
    set_through(upper, 0, DIR_WEST, TO_SOUTH);
    set_through(upper, 1, DIR_WEST, 8'h00);
    set_through(row, 0, DIR_NORTH, TO_EAST | TO_WEST);
    send_full_config($sformatf("tile %s: input %0d routed to tied output %0d", tile_name(tile_at(row, 0)), DIR_NORTH,
                               DIR_WEST));
    for (int e = 0; e < TIED_EPOCHS; e++) begin
      random_counts(counts);
      counts[upper] = 2;
      send_counts(counts);
    end
    for (int r = 0; r < LANES; r++)
      if (r != row && r != upper)
        wait_lane_ends(r, TIED_EPOCHS - 1, 2000, $sformatf("%s: epoch 1", what));
    cycles(1000);

    // Other lanes, whose end tokens of epoch 2 wait while tag 1 is live
    for (int r = 0; r < LANES; r++)
      if (r != row && r != upper) begin
        for (int e = 0; e < TIED_EPOCHS - 1; e++)
          check_lane_exact(r, e, sent[e].words[r]);
        epoch_words(r, TIED_EPOCHS - 1, words, ended);
        if (ended)
          fail($sformatf("%s: lane %0d ended epoch 2 while tag 1 is live", what, r));
        if (words != sent[TIED_EPOCHS - 1].words[r])
          fail($sformatf("%s: lane %0d epoch 2 is%s, sent%s", what, r, word_list(words, 0),
                         word_list(sent[TIED_EPOCHS - 1].words[r], 0)));
      end
    if (seen[upper].size() != 0)
      fail($sformatf("%s: lane %0d, whose words go south, shows %0d words", what, upper, seen[upper].size()));

    // Lane row, its own words beside those of lane row-1
    for (int e = 0; e < TIED_EPOCHS - 1; e++) begin
      label = $sformatf("%s: lane %0d epoch %0d", what, row, e);
      epoch_words(row, e, words, ended);
      if (!ended)
        fail($sformatf("%s: no end token", label));
      drop_lane_words(words, sent[e].words[row], made);
      if (words.size() - made.size() != sent[e].words[row].size())
        fail($sformatf("%s: %0d of %0d lane words", label, words.size() - made.size(), sent[e].words[row].size()));
      if (made != sent[e].words[upper])
        fail($sformatf("%s: words of lane %0d are%s, sent%s", label, upper, word_list(made, 0),
                       word_list(sent[e].words[upper], 0)));
    end
    epoch_words(row, TIED_EPOCHS - 1, words, ended);
    if (ended || words.size() != 0)
      fail($sformatf("%s: lane %0d shows %0d words of epoch 2 (%0d end tokens), while its north input waits in epoch 1",
                     what, row, words.size(), int'(ended)));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  bit test_known;

  // running_generator takes up to 14,000 ns, as it holds the egress back three times
  initial begin
    #(0.001);
    watchdog_ns = (test_name == "running_generator") ? LONG_WATCHDOG_NS : WATCHDOG_NS;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        $display("FIGURE cycles %0d", now_cycles());
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none
    #(0.002);
    if (!test_known) begin
      fail($sformatf("unknown test %s", test_name));
      finish_test();
    end
  end

  function automatic void finish_test();
    $display("bench: %0d ingress beats, %0d egress beats", beats_taken, beats_seen);
    $display("FIGURE cycles %0d", now_cycles());
    if (failures != 0)
      $display("BENCH FAIL: %0d checks failed in test %s", failures, test_name);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  // Each test starts from an initial block of its own. Verilator inlines
  // every task into its caller, so a single dispatch made all tests one
  // C++ function, which took the compiler most of an hour.
  `define RELOAD_TEST(NAME)             \
    initial begin                       \
      #(0.002);                         \
      if (test_name == `"NAME`") begin  \
        test_known = 1'b1;              \
        test_``NAME();                  \
        finish_test();                  \
      end                               \
    end

  `RELOAD_TEST(column1_pe)
  `RELOAD_TEST(column1_two_packets)
  `RELOAD_TEST(column1_switch)
  `RELOAD_TEST(column0_no_generator)
  `RELOAD_TEST(held_token)
  `RELOAD_TEST(expect_sink)
  `RELOAD_TEST(column0_then_column1)
  `RELOAD_TEST(model_column1)
  `RELOAD_TEST(held_discard)
  `RELOAD_TEST(epoch_boundary)
  `RELOAD_TEST(epoch_wrap)
  `RELOAD_TEST(generator_other_row)
  `RELOAD_TEST(column1_first)
  `RELOAD_TEST(column1_then_column0)
  `RELOAD_TEST(second_packet_token)
  `RELOAD_TEST(held_after_commit)
  `RELOAD_TEST(consumer_first)
  `RELOAD_TEST(consumer_other_row)
  `RELOAD_TEST(switch_between)
  `RELOAD_TEST(route_moved)
  `RELOAD_TEST(route_moved_held_egress)
  `RELOAD_TEST(ring_reload)
  `RELOAD_TEST(ring_held_egress)
  `RELOAD_TEST(running_generator)
  `RELOAD_TEST(held_operand_port)
  `RELOAD_TEST(tied_output)

  `undef RELOAD_TEST

endmodule
