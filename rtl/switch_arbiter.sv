// ============================================================================
// switch_arbiter.sv : round-robin arbiter for one crossbar output
// ============================================================================

module switch_arbiter
  import cgra_pkg::*;
(
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic [PORTS-1:0] request,
  output logic [PORTS-1:0] grant
);

  // Bit k of priority is set for every input above the one granted last
  logic [PORTS-1:0] priority_mask;
  logic [PORTS-1:0] masked;
  logic [PORTS-1:0] grant_masked;
  logic [PORTS-1:0] grant_plain;
  logic [PORTS-1:0] above_grant;

  assign masked = request & priority_mask;

  // Both first-one searches run in parallel, then one is picked. Each grant
  // bit reduces the requests below it on its own, so that no carry ripples
  // through the eight inputs.
  for (genvar k = 0; k < PORTS; k++) begin : g_search
    if (k == 0) begin : g_first
      assign grant_masked[k] = masked[k];
      assign grant_plain[k]  = request[k];
    end else begin : g_rest
      assign grant_masked[k] = masked[k] & ~(|masked[k-1:0]);
      assign grant_plain[k]  = request[k] & ~(|request[k-1:0]);
    end
  end

  assign grant = (|masked) ? grant_masked : grant_plain;

  // Pointer update
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int k = 0; k < PORTS; k++) begin
      above_grant[k] = seen;
      seen           = seen | grant[k];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (|request) begin
      priority_mask <= above_grant;
    end
  end

endmodule
