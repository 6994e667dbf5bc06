--- /dev/null
+++ b/tb/eco_first_set_tb.sv
@@ -0,0 +1,241 @@
+// ============================================================================
+// eco_first_set_tb.sv : array exercise, first reload set loads nothing
+// ============================================================================
+
+module eco_first_set_tb;
+
+  localparam real CORE_PERIOD   = 0.943;
+  localparam real STREAM_PERIOD = 1.25;
+  localparam real RESET_TIME    = 40.0;
+  localparam int  ROWS          = 4;
+
+  localparam logic [2:0] TARGET_PE0    = 3'd0;
+  localparam logic [2:0] TARGET_SWITCH = 3'd4;
+  localparam logic [2:0] TARGET_NONE   = 3'd5;
+
+  localparam logic [7:0] TO_EAST = 8'h02;
+
+  logic          core_clk;
+  logic          stream_clk;
+  logic          core_rst_n;
+  logic          stream_rst_n;
+
+  logic [127:0]  s_axis_tdata;
+  logic [15:0]   s_axis_tkeep;
+  logic          s_axis_tuser;
+  logic          s_axis_tlast;
+  logic          s_axis_tvalid;
+  logic          s_axis_tready;
+
+  logic [127:0]  m_axis_tdata;
+  logic [15:0]   m_axis_tkeep;
+  logic [6:0]    m_axis_tuser;
+  logic          m_axis_tlast;
+  logic          m_axis_tvalid;
+
+  logic [8:0]    scan_out;
+  string         failure;
+
+  cgra_array dut (
+    .core_clk      (core_clk),
+    .stream_clk    (stream_clk),
+    .core_rst_n    (core_rst_n),
+    .stream_rst_n  (stream_rst_n),
+    .s_axis_tdata  (s_axis_tdata),
+    .s_axis_tkeep  (s_axis_tkeep),
+    .s_axis_tuser  (s_axis_tuser),
+    .s_axis_tlast  (s_axis_tlast),
+    .s_axis_tvalid (s_axis_tvalid),
+    .s_axis_tready (s_axis_tready),
+    .m_axis_tdata  (m_axis_tdata),
+    .m_axis_tkeep  (m_axis_tkeep),
+    .m_axis_tuser  (m_axis_tuser),
+    .m_axis_tlast  (m_axis_tlast),
+    .m_axis_tvalid (m_axis_tvalid),
+    .m_axis_tready (1'b1),
+    .scan_en       (1'b0),
+    .scan_in       (9'h000),
+    .scan_out      (scan_out)
+  );
+
+  initial begin
+    core_clk = 1'b0;
+    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
+  end
+
+  initial begin
+    stream_clk = 1'b0;
+    forever #(STREAM_PERIOD / 2.0) stream_clk = ~stream_clk;
+  end
+
+  function automatic void fail(string text);
+    if (failure == "")
+      failure = $sformatf("%0.1f ns: %s", $realtime, text);
+  endfunction
+
+  // ==========================================================================
+  // Ingress master
+  // ==========================================================================
+
+  typedef struct packed {
+    logic [127:0] data;
+    logic [15:0]  keep;
+    logic         user;
+    logic         last;
+  } beat_t;
+
+  beat_t tx_queue [$];
+
+  always @(posedge stream_clk) begin
+    if (s_axis_tvalid && s_axis_tready)
+      void'(tx_queue.pop_front());
+    if (stream_rst_n && tx_queue.size() != 0) begin
+      s_axis_tvalid <= 1'b1;
+      s_axis_tdata  <= tx_queue[0].data;
+      s_axis_tkeep  <= tx_queue[0].keep;
+      s_axis_tuser  <= tx_queue[0].user;
+      s_axis_tlast  <= tx_queue[0].last;
+    end else begin
+      s_axis_tvalid <= 1'b0;
+    end
+  end
+
+  task automatic push(logic [ROWS-1:0][31:0] words, logic [ROWS-1:0] present, logic user, logic last);
+    beat_t beat;
+    beat.data = words;
+    beat.keep = '0;
+    for (int r = 0; r < ROWS; r++)
+      beat.keep[4*r +: 4] = {4{present[r]}};
+    beat.user = user;
+    beat.last = last;
+    tx_queue.push_back(beat);
+  endtask
+
+  function automatic logic [31:0] header(logic column, logic [2:0] target);
+    return {18'd0, 8'd0, 2'd0, target, column};
+  endfunction
+
+  // ==========================================================================
+  // Egress monitor
+  // ==========================================================================
+
+  // Words, beats and error bits counted by the beat's tag
+  int   words_seen  [4];
+  int   errors_seen [4];
+  int   beats_seen  [4];
+  logic [ROWS-1:0][31:0] expected [4];
+
+  always @(posedge stream_clk) begin
+    if (stream_rst_n && m_axis_tvalid === 1'b1) begin
+      automatic int tag = int'(m_axis_tuser[5:4]);
+      beats_seen[tag]++;
+      errors_seen[tag] += int'(m_axis_tuser[6] === 1'b1);
+      for (int r = 0; r < ROWS; r++) begin
+        if (m_axis_tkeep[4*r +: 4] === 4'hF) begin
+          words_seen[tag]++;
+          if (m_axis_tdata[32*r +: 32] !== expected[tag][r])
+            fail($sformatf("lane %0d of epoch %0d gave %h, not %h", r, tag, m_axis_tdata[32*r +: 32], expected[tag][r]));
+        end
+      end
+    end
+  end
+
+  // One word on every lane, then wait for all four and the end tokens
+  task automatic send_epoch(int tag, bit error_expected, string what);
+    logic [ROWS-1:0][31:0] words;
+    int waited;
+    for (int r = 0; r < ROWS; r++)
+      words[r] = 32'h0ec0_0000 | (tag << 8) | r;
+    expected[tag] = words;
+    push(words, 4'hF, 1'b0, 1'b1);
+    waited = 0;
+    while (words_seen[tag] < ROWS && waited < 400) begin
+      @(posedge stream_clk);
+      waited++;
+    end
+    repeat (40) @(posedge stream_clk);
+    if (words_seen[tag] != ROWS)
+      fail($sformatf("%s: %0d of %0d words of epoch %0d left the egress", what, words_seen[tag], ROWS, tag));
+    else if (error_expected && errors_seen[tag] != beats_seen[tag])
+      fail($sformatf("%s: m_axis_tuser[6] is 0 in %0d of %0d beats", what, beats_seen[tag] - errors_seen[tag],
+                     beats_seen[tag]));
+    else if (!error_expected && errors_seen[tag] != 0)
+      fail($sformatf("%s: m_axis_tuser[6] is 1 in %0d of %0d beats", what, errors_seen[tag], beats_seen[tag]));
+  endtask
+
+  // ==========================================================================
+  // Sequence
+  // ==========================================================================
+
+  task automatic reset_array();
+    core_rst_n   = 1'b0;
+    stream_rst_n = 1'b0;
+    #(RESET_TIME);
+    for (int t = 0; t < 4; t++) begin
+      words_seen[t]  = 0;
+      errors_seen[t] = 0;
+      beats_seen[t]  = 0;
+      expected[t]    = '0;
+    end
+    core_rst_n   = 1'b1;
+    stream_rst_n = 1'b1;
+    repeat (10) @(posedge stream_clk);
+  endtask
+
+  // Every row passes west to east through both tiles
+  task automatic send_routes();
+    push({4{header(1'b0, TARGET_SWITCH)}}, 4'hF, 1'b1, 1'b0);
+    push({4{TO_EAST, 24'd0}}, 4'hF, 1'b1, 1'b0);
+    push({4{header(1'b1, TARGET_SWITCH)}}, 4'hF, 1'b1, 1'b0);
+    push({4{TO_EAST, 24'd0}}, 4'hF, 1'b1, 1'b1);
+  endtask
+
+  // A set whose only packet ends before its payload is dropped at the
+  // ingress, so no tile takes anything
+  task automatic send_cut_set();
+    push({96'd0, header(1'b0, TARGET_PE0)}, 4'h1, 1'b1, 1'b1);
+  endtask
+
+  initial begin
+    failure       = "";
+    s_axis_tvalid = 1'b0;
+    s_axis_tdata  = '0;
+    s_axis_tkeep  = '0;
+    s_axis_tuser  = 1'b0;
+    s_axis_tlast  = 1'b0;
+
+    // Every register starts in a random state, so assertions are judged
+    // from the end of the first reset on
+    $assertoff;
+    fork
+      begin
+        #(8000.0);
+        $display("EXERCISE FAIL: watchdog at %0.1f ns", $realtime);
+        $finish;
+      end
+    join_none
+
+    // Sets after the first are judged as before
+    reset_array();
+    $asserton;
+    send_routes();
+    send_epoch(0, 1'b0, "epoch 0 after the route set");
+    push({96'd0, header(1'b0, TARGET_NONE)}, 4'h1, 1'b1, 1'b1);
+    send_epoch(1, 1'b0, "epoch 1 after a set of one header for target 5");
+    send_cut_set();
+    send_epoch(2, 1'b0, "epoch 2 after a later set that loaded nothing");
+
+    // The first set after reset loads nothing
+    reset_array();
+    send_cut_set();
+    send_routes();
+    send_epoch(0, 1'b1, "epoch 0 after a first set that loaded nothing");
+
+    if (failure == "")
+      $display("EXERCISE PASS");
+    else
+      $display("EXERCISE FAIL: %s", failure);
+    $finish;
+  end
+
+endmodule
