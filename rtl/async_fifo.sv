// ============================================================================
// async_fifo.sv : Gray-pointer clock-crossing FIFO in flops
// ============================================================================

module async_fifo #(
  parameter  int WIDTH = 8,
  parameter  int DEPTH = 8,
  localparam int ADDR  = $clog2(DEPTH)
) (
  input  logic             scan_en,

  // Write side
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic [ADDR:0]    write_used,

  // Read side
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_ready,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]            entry_write;
  logic [DEPTH-1:0]            entry_clk;

  logic [ADDR:0]    write_bin;
  logic [ADDR:0]    write_bin_next;
  logic [ADDR:0]    write_gray;
  logic [ADDR:0]    write_gray_sync;
  logic             write_take;

  logic [ADDR:0]    read_bin;
  logic [ADDR:0]    read_bin_next;
  logic [DEPTH-1:0] read_select;
  logic [ADDR:0]    read_gray;
  logic [ADDR:0]    read_gray_sync;
  logic [ADDR:0]    read_bin_sync;
  logic             read_take;

  // ==========================================================================
  // Write side
  // ==========================================================================

  assign write_full     = write_gray == {~read_gray_sync[ADDR:ADDR-1], read_gray_sync[ADDR-2:0]};
  assign write_take     = write_valid & ~write_full;
  assign write_bin_next = write_bin + (ADDR+1)'(1);

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write_take) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // The synchronizers share the pointers' reset, and read_valid is held low
  // with it, so no side acts on a cleared copy of a live pointer.
  sync_cell #(
    .WIDTH (ADDR + 1)
  ) u_read_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  // Gray to binary
  always_comb begin
    read_bin_sync[ADDR] = read_gray_sync[ADDR];
    for (int k = ADDR - 1; k >= 0; k--) begin
      read_bin_sync[k] = read_bin_sync[k+1] ^ read_gray_sync[k];
    end
  end

  assign write_used = write_bin - read_bin_sync;

  // Storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_write[i] = write_take & (write_bin[ADDR-1:0] == ADDR'(i));

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= write_data;
    end

    assign entry[i] = word;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  assign read_valid    = read_rst_n & (read_gray != write_gray_sync);
  assign read_take     = read_ready & read_valid;
  assign read_bin_next = read_bin + (ADDR+1)'(1);

  // One-hot read select keeps the wide read mux off the pointer flops
  always_comb begin
    read_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_data = read_data | (entry[i] & {WIDTH{read_select[i]}});
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_bin    <= '0;
      read_gray   <= '0;
      read_select <= DEPTH'(1);
    end else if (read_take) begin
      read_bin    <= read_bin_next;
      read_gray   <= read_bin_next ^ (read_bin_next >> 1);
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  sync_cell #(
    .WIDTH (ADDR + 1)
  ) u_write_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

endmodule
