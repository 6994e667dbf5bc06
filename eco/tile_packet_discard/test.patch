--- /dev/null
+++ b/tb/eco_packet_discard_tb.sv
@@ -0,0 +1,222 @@
+// ============================================================================
+// eco_packet_discard_tb.sv : tile exercise, tail of a dropped packet
+// ============================================================================
+
+module eco_packet_discard_tb;
+
+  localparam real CORE_PERIOD  = 0.943;
+  localparam int  RESET_CYCLES = 24;
+  localparam int  PAYLOAD      = 8;
+
+  localparam logic [2:0] TARGET_PE0    = 3'd0;
+  localparam logic [2:0] TARGET_SWITCH = 3'd4;
+  localparam logic [2:0] TARGET_NONE   = 3'd5;
+
+  localparam logic [7:0] TO_EAST = 8'h02;
+
+  logic        core_clk;
+  logic        core_rst_n;
+  int          cycle;
+  string       failure;
+
+  logic [35:0] west_flit_in;
+  logic        west_valid_in;
+  logic        west_credit_out;
+  logic [35:0] west_flit_out;
+  logic        west_valid_out;
+  logic        north_credit_out;
+  logic [35:0] north_flit_out;
+  logic        north_valid_out;
+  logic        east_credit_out;
+  logic [35:0] east_flit_out;
+  logic        east_valid_out;
+  logic        south_credit_out;
+  logic [35:0] south_flit_out;
+  logic        south_valid_out;
+
+  logic        release_pulse;
+  logic [1:0]  release_epoch;
+  logic        reload_done;
+  logic [3:0]  live_tags;
+  logic        error;
+  logic [3:0]  scan_out;
+
+  // Only the west input carries traffic, and every output gets its credit
+  // back in the cycle after it sends.
+  cgra_tile dut (
+    .core_clk              (core_clk),
+    .core_rst_n            (core_rst_n),
+    .mesh_north_flit_in    (36'd0),
+    .mesh_north_valid_in   (1'b0),
+    .mesh_north_credit_out (north_credit_out),
+    .mesh_north_flit_out   (north_flit_out),
+    .mesh_north_valid_out  (north_valid_out),
+    .mesh_north_credit_in  (north_valid_out),
+    .mesh_east_flit_in     (36'd0),
+    .mesh_east_valid_in    (1'b0),
+    .mesh_east_credit_out  (east_credit_out),
+    .mesh_east_flit_out    (east_flit_out),
+    .mesh_east_valid_out   (east_valid_out),
+    .mesh_east_credit_in   (east_valid_out),
+    .mesh_south_flit_in    (36'd0),
+    .mesh_south_valid_in   (1'b0),
+    .mesh_south_credit_out (south_credit_out),
+    .mesh_south_flit_out   (south_flit_out),
+    .mesh_south_valid_out  (south_valid_out),
+    .mesh_south_credit_in  (south_valid_out),
+    .mesh_west_flit_in     (west_flit_in),
+    .mesh_west_valid_in    (west_valid_in),
+    .mesh_west_credit_out  (west_credit_out),
+    .mesh_west_flit_out    (west_flit_out),
+    .mesh_west_valid_out   (west_valid_out),
+    .mesh_west_credit_in   (west_valid_out),
+    .sideband_release      (release_pulse),
+    .sideband_epoch        (release_epoch),
+    .sideband_reload_done  (reload_done),
+    .sideband_live_tags    (live_tags),
+    .sideband_error        (error),
+    .scan_en               (1'b0),
+    .scan_in               (4'd0),
+    .scan_out              (scan_out)
+  );
+
+  initial begin
+    core_clk = 1'b0;
+    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
+  end
+
+  // ==========================================================================
+  // Port monitors
+  // ==========================================================================
+
+  int          done_count;
+  int          east_count;
+  logic [35:0] east_last;
+  int          west_credits;
+
+  always @(posedge core_clk) begin
+    cycle <= cycle + 1;
+    if (!core_rst_n) begin
+      done_count   <= 0;
+      east_count   <= 0;
+      west_credits <= 5;
+    end else begin
+      done_count   <= done_count + int'(reload_done === 1'b1);
+      east_count   <= east_count + int'(east_valid_out === 1'b1);
+      west_credits <= west_credits - int'(west_valid_in) + int'(west_credit_out === 1'b1);
+      if (east_valid_out === 1'b1)
+        east_last <= east_flit_out;
+    end
+  end
+
+  // ==========================================================================
+  // Stimulus
+  // ==========================================================================
+
+  function automatic void fail(string text);
+    if (failure == "")
+      failure = $sformatf("cycle %0d: %s", cycle, text);
+  endfunction
+
+  // Inputs change 0.1 ns after an edge, never at the edge that samples them
+  task automatic cycles(int count);
+    repeat (count) @(posedge core_clk);
+    #(0.1);
+  endtask
+
+  task automatic send_west(logic [35:0] flit);
+    while (west_credits == 0)
+      cycles(1);
+    west_flit_in  = flit;
+    west_valid_in = 1'b1;
+    cycles(1);
+    west_valid_in = 1'b0;
+    west_flit_in  = '0;
+  endtask
+
+  function automatic logic [35:0] config_flit(logic last, logic [31:0] data);
+    return {last, 1'b1, 2'b00, data};
+  endfunction
+
+  function automatic logic [31:0] header(logic [2:0] target, logic [1:0] epoch);
+    return {18'd0, 8'd0, epoch, target, 1'b0};
+  endfunction
+
+  task automatic expect_pulses(int count, int window, string what);
+    int start_count;
+    start_count = done_count;
+    cycles(window);
+    if (done_count - start_count != count)
+      fail($sformatf("%s: %0d sideband_reload_done pulses, %0d expected", what, done_count - start_count, count));
+  endtask
+
+  // ==========================================================================
+  // Sequence
+  // ==========================================================================
+
+  initial begin
+    failure       = "";
+    cycle         = 0;
+    core_rst_n    = 1'b0;
+    west_flit_in  = '0;
+    west_valid_in = 1'b0;
+    release_pulse = 1'b0;
+    release_epoch = 2'd0;
+
+    // Every register starts in a random state, so assertions are judged
+    // from the end of reset on
+    $assertoff;
+    fork
+      begin
+        #(2000.0);
+        $display("EXERCISE FAIL: watchdog at cycle %0d", cycle);
+        $finish;
+      end
+    join_none
+
+    cycles(RESET_CYCLES);
+    core_rst_n = 1'b1;
+    cycles(4);
+    $asserton;
+
+    // An empty program for PE 0. Two cycles after its final flit, while the
+    // unit drains and writes, the header of a switch packet arrives and is
+    // dropped.
+    send_west(config_flit(1'b0, header(TARGET_PE0, 2'd0)));
+    for (int k = 0; k < PAYLOAD; k++)
+      send_west(config_flit(k == PAYLOAD - 1, 32'd0));
+    cycles(2);
+    send_west(config_flit(1'b0, header(TARGET_SWITCH, 2'd0)));
+    expect_pulses(1, 30, "program for PE 0");
+    if (error !== 1'b1)
+      fail("sideband_error is not set by the header that arrived while PE 0 was held");
+
+    // The dropped packet's final flit, whose word reads as a header for
+    // target 5, must be dropped too
+    send_west(config_flit(1'b1, header(TARGET_NONE, 2'd0)));
+    expect_pulses(0, 30, "final flit of the dropped packet");
+
+    // Later packets are taken again
+    send_west(config_flit(1'b1, header(TARGET_NONE, 2'd0)));
+    expect_pulses(1, 30, "header for target 5");
+    send_west(config_flit(1'b0, header(TARGET_SWITCH, 2'd0)));
+    send_west(config_flit(1'b1, {TO_EAST, 24'd0}));
+    expect_pulses(1, 30, "route packet");
+
+    release_pulse = 1'b1;
+    cycles(1);
+    release_pulse = 1'b0;
+    cycles(2);
+    send_west({1'b0, 1'b0, 2'd0, 32'h5eed_0001});
+    cycles(20);
+    if (east_count != 1 || east_last !== {1'b0, 1'b0, 2'd0, 32'h5eed_0001})
+      fail($sformatf("%0d flits on the east output after the route packet, last %h", east_count, east_last));
+
+    if (failure == "")
+      $display("EXERCISE PASS");
+    else
+      $display("EXERCISE FAIL: %s", failure);
+    $finish;
+  end
+
+endmodule
