// ============================================================================
// pe_operand_queue.sv : three-token operand queue
// ============================================================================

module pe_operand_queue (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [33:0] push_token,
  input  logic        pop,
  output logic        head_valid,
  output logic [33:0] head_token,
  output logic        room_one,
  output logic        room_two,
  output logic [3:0]  live_tags
);

  localparam int DEPTH = 3;

  // Occupancy, as a thermometer code
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] remaining;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] load_new;

  assign remaining = pop ? {1'b0, valid[DEPTH-1:1]} : valid;

  always_comb begin
    load_new[0] = push & ~remaining[0];
    for (int k = 1; k < DEPTH; k++) begin
      load_new[k] = push & remaining[k-1] & ~remaining[k];
    end
  end

  assign valid_next = remaining | load_new;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  // Storage, head in entry 0, shifting toward it on a pop
  logic [DEPTH-1:0][33:0] entry;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        shift;
    logic        entry_clk;
    logic [33:0] behind;

    if (k < DEPTH - 1) begin : g_shift
      assign shift  = pop & valid[k+1];
      assign behind = entry[k+1];
    end else begin : g_last
      assign shift  = 1'b0;
      assign behind = push_token;
    end

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (load_new[k] | shift),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // A loading entry with a valid entry behind it is shifting
    always_ff @(posedge entry_clk) begin
      entry[k] <= shift ? behind : push_token;
    end
  end

  assign head_valid = valid[0];
  assign head_token = entry[0];

  // Room after this cycle, for the registered ready vectors
  assign room_one = ~valid_next[DEPTH-1];
  assign room_two = ~valid_next[DEPTH-2];

  // Tags held
  always_comb begin
    logic [33:0] token;
    live_tags = '0;
    for (int k = 0; k < DEPTH; k++) begin
      token = entry[k];
      if (valid[k]) begin
        live_tags[token[33:32]] = 1'b1;
      end
    end
  end

  // A push into a full queue means the ready vectors were wrong
  no_overflow : assert property (@(posedge core_clk) disable iff (!rst_n) !(push && !pop && valid[DEPTH-1]));

endmodule
