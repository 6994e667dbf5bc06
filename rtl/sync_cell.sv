// ============================================================================
// sync_cell.sv : two-flop synchronizer
// ============================================================================

module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_first;
  logic [WIDTH-1:0] stage_last;

  // The reset is asynchronous so that nothing but the foreign signal reaches
  // the first stage's data pin.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first <= '0;
      stage_last  <= '0;
    end else begin
      stage_first <= data_in;
      stage_last  <= stage_first;
    end
  end

  assign data_out = stage_last;

endmodule
