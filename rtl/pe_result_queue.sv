// ============================================================================
// pe_result_queue.sv : in-order result queue toward the crossbar
// ============================================================================

module pe_result_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 43
) (
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        push,
  input  logic [WIDTH-1:0]            push_entry,
  input  logic                        pop,
  output logic [DEPTH-1:0]            valid,
  output logic [DEPTH-1:0][WIDTH-1:0] entry
);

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

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (load_new[k] | (pop & valid_behind[k])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // A loading entry with a valid entry behind it is shifting
    always_ff @(posedge entry_clk) begin
      value <= valid_behind[k] ? entry_behind[k] : push_entry;
    end

    assign entry[k] = value;
  end

endmodule
