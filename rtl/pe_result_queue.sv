// ============================================================================
// pe_result_queue.sv : in-order result queue toward the crossbar
// ============================================================================

module pe_result_queue #(
  parameter int DEPTH   = 4,
  parameter int WIDTH   = 43,
  parameter int ROUTE_W = 8
) (
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        push,
  input  logic [WIDTH-1:0]            push_entry,
  input  logic                        pop,
  input  logic                        discard,
  output logic [DEPTH-1:0]            valid,
  output logic [DEPTH-1:0][WIDTH-1:0] entry
);

  localparam int BODY_W = WIDTH - ROUTE_W;

  logic [DEPTH-1:0]            valid_behind;
  logic [DEPTH-1:0][WIDTH-1:0] entry_behind;
  logic [DEPTH-1:0]            remaining;
  logic [DEPTH-1:0]            load_new;

  // Entry k takes entry k+1 on a pop
  assign valid_behind = {1'b0, valid[DEPTH-1:1]};
  assign entry_behind = {{WIDTH{1'b0}}, entry[DEPTH-1:1]};
  assign remaining    = pop ? valid_behind : valid;

  // The push takes the lowest entry left free
  always_comb begin
    load_new[0] = push & ~remaining[0];
    for (int k = 1; k < DEPTH; k++) begin
      load_new[k] = push & remaining[k-1] & ~remaining[k];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= remaining | load_new;
    end
  end

  // The route sits in the top bits of an entry. A discard clears the route
  // of every entry, so that each one is popped in turn without being sent.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic               move;
    logic               body_clk;
    logic               route_clk;
    logic [WIDTH-1:0]   next;
    logic [BODY_W-1:0]  body;
    logic [ROUTE_W-1:0] route;

    assign move = load_new[k] | (pop & valid_behind[k]);

    // A loading entry with a valid entry behind it is shifting
    assign next = valid_behind[k] ? entry_behind[k] : push_entry;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (move),
      .test_enable (scan_en),
      .gated_clk   (body_clk)
    );

    clock_gate u_route_gate (
      .clk         (core_clk),
      .enable      (move | discard),
      .test_enable (scan_en),
      .gated_clk   (route_clk)
    );

    always_ff @(posedge body_clk) begin
      body <= next[BODY_W-1:0];
    end

    always_ff @(posedge route_clk) begin
      route <= discard ? '0 : next[WIDTH-1:BODY_W];
    end

    assign entry[k] = {route, body};
  end

endmodule
