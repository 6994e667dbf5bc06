// ============================================================================
// switch_output.sv : neighbour output register and credit counter
// ============================================================================

module switch_output
  import cgra_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              send,
  input  logic [FLIT_W-1:0] flit,
  input  logic              credit_in,
  input  logic              reserve,
  output logic [FLIT_W-1:0] flit_out,
  output logic              valid_out,
  output logic              credit_ok,
  output logic              data_credit_ok,
  output logic [3:0]        live_tags
);

  localparam int COUNT_W = $clog2(CREDITS + 1);

  logic [COUNT_W-1:0] credit_count;
  logic [COUNT_W-1:0] count_next;

  // The flit register loads every cycle, because an enable would put the
  // late send signal on all 36 flops.
  always_ff @(posedge core_clk) begin
    flit_out <= flit;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= send;
    end
  end

  // Credit counter
  always_comb begin
    count_next = credit_count;
    if (send && !credit_in) begin
      count_next = credit_count - 1'b1;
    end else if (credit_in && !send) begin
      count_next = credit_count + 1'b1;
    end
  end

  // The flags are kept in their own flops so that the arbiter reads a
  // register rather than a compare. Under a reserve, data needs two credits.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_count   <= COUNT_W'(CREDITS);
      credit_ok      <= 1'b1;
      data_credit_ok <= 1'b1;
    end else begin
      credit_count   <= count_next;
      credit_ok      <= count_next != '0;
      data_credit_ok <= reserve ? count_next > COUNT_W'(1) : count_next != '0;
    end
  end

  // Tags held, configuration flits excluded
  always_comb begin
    live_tags = '0;
    if (valid_out && !flit_out[CFG_BIT]) begin
      live_tags[flit_out[TAG_LSB +: 2]] = 1'b1;
    end
  end

endmodule
