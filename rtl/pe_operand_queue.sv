// ============================================================================
// pe_operand_queue.sv : two-token operand queue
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
  output logic        room_next,
  output logic [3:0]  live_tags
);

  logic [1:0] valid;
  logic [1:0] valid_next;

  // Occupancy
  assign valid_next[0] = valid[1] | (valid[0] & ~pop) | push;
  assign valid_next[1] = (valid[1] & ~pop) | (valid[0] & ~pop & push) | (valid[1] & pop & push);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  // Storage, head in the first entry
  logic        load_first;
  logic        load_second;
  logic        first_clk;
  logic        second_clk;
  logic [33:0] first;
  logic [33:0] second;

  assign load_first  = (pop & valid[1]) | (push & (~valid[0] | pop));
  assign load_second = push & ((valid[0] & ~pop) | (valid[1] & pop));

  clock_gate u_first_gate (
    .clk         (core_clk),
    .enable      (load_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_second_gate (
    .clk         (core_clk),
    .enable      (load_second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first <= valid[1] ? second : push_token;
  end

  always_ff @(posedge second_clk) begin
    second <= push_token;
  end

  assign head_valid = valid[0];
  assign head_token = first;
  assign room_next  = ~valid_next[1];

  // Tags held
  logic [3:0] first_tag;
  logic [3:0] second_tag;

  assign first_tag  = valid[0] ? 4'b0001 << first[33:32] : 4'b0000;
  assign second_tag = valid[1] ? 4'b0001 << second[33:32] : 4'b0000;
  assign live_tags  = first_tag | second_tag;

endmodule
