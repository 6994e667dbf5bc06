// ============================================================================
// egress_lane.sv : lane queue from one east tile
// ============================================================================

module egress_lane
  import cgra_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Link from the east tile
  input  logic [FLIT_W-1:0] flit_in,
  input  logic              valid_in,
  output logic              credit_out,

  // Head to the beat packer
  output logic              head_valid,
  output logic [DATA_W-1:0] head_data,
  output logic [1:0]        head_tag,
  output logic              head_end,
  input  logic              pop,

  output logic [3:0]        live_tags
);

  // One entry per credit of the east tile's output port. The head register
  // is extra room, and the credit is returned when an entry moves into it.
  localparam int DEPTH   = CREDITS;
  localparam int PTR_W   = $clog2(DEPTH);
  localparam int ENTRY_W = DATA_W + 3;

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] pointer);
    if (pointer == PTR_W'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + PTR_W'(1);
  endfunction

  logic [DEPTH-1:0][ENTRY_W-1:0] entry;
  logic [DEPTH-1:0]              occupied;
  logic [DEPTH-1:0][3:0]         entry_tags;
  logic [DEPTH-1:0]              entry_write;
  logic [DEPTH-1:0]              entry_clk;
  logic [PTR_W-1:0]              write_ptr;
  logic [PTR_W-1:0]              read_ptr;
  logic                          move;
  logic                          head_clk;
  logic [ENTRY_W-1:0]            head;

  // Configuration flits never reach the east edge, so the marker is not kept
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_write[i] = valid_in & (write_ptr == PTR_W'(i));

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [ENTRY_W-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= {flit_in[LAST_BIT], flit_in[TAG_LSB +: 2], flit_in[DATA_W-1:0]};
    end

    assign entry[i]      = stored;
    assign entry_tags[i] = occupied[i] ? (4'b0001 << stored[DATA_W +: 2]) : 4'b0000;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        occupied[i] <= 1'b0;
      end else if (entry_write[i]) begin
        occupied[i] <= 1'b1;
      end else if (move & (read_ptr == PTR_W'(i))) begin
        occupied[i] <= 1'b0;
      end
    end
  end

  // Head register, so the packer starts from flops
  assign move = occupied[read_ptr] & (~head_valid | pop);

  clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= entry[read_ptr];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      head_valid <= 1'b0;
      credit_out <= 1'b0;
    end else begin
      if (valid_in) begin
        write_ptr <= advance(write_ptr);
      end
      if (move) begin
        read_ptr <= advance(read_ptr);
      end
      if (move) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
      credit_out <= move;
    end
  end

  assign head_end  = head[ENTRY_W-1];
  assign head_tag  = head[DATA_W +: 2];
  assign head_data = head[DATA_W-1:0];

  always_comb begin
    live_tags = head_valid ? (4'b0001 << head_tag) : 4'b0000;
    for (int i = 0; i < DEPTH; i++) begin
      live_tags = live_tags | entry_tags[i];
    end
  end

endmodule
