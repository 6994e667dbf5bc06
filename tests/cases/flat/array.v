// ============================================================================
// array.v : eight small tiles, tile (1,1) on a delayed clock
// ============================================================================

module cgra_array (core_clk);
  input core_clk;

  wire late_clk_0;
  wire late_clk_1;
  wire late_clk_2;
  wire late_clk_3;
  wire late_clk_4;
  wire late_clk_5;
  wire late_clk_6;
  wire late_clk_7;
  wire link_00_east_credit;
  wire link_00_east_valid;
  wire link_00_south_credit;
  wire link_00_south_valid;
  wire link_01_south_credit;
  wire link_01_south_valid;
  wire link_01_west_credit;
  wire link_01_west_valid;
  wire link_10_east_credit;
  wire link_10_east_valid;
  wire link_10_north_credit;
  wire link_10_north_valid;
  wire link_10_south_credit;
  wire link_10_south_valid;
  wire link_11_north_credit;
  wire link_11_north_valid;
  wire link_11_south_credit;
  wire link_11_south_valid;
  wire link_11_west_credit;
  wire link_11_west_valid;
  wire link_20_east_credit;
  wire link_20_east_valid;
  wire link_20_north_credit;
  wire link_20_north_valid;
  wire link_20_south_credit;
  wire link_20_south_valid;
  wire link_21_north_credit;
  wire link_21_north_valid;
  wire link_21_south_credit;
  wire link_21_south_valid;
  wire link_21_west_credit;
  wire link_21_west_valid;
  wire link_30_east_credit;
  wire link_30_east_valid;
  wire link_30_north_credit;
  wire link_30_north_valid;
  wire link_31_north_credit;
  wire link_31_north_valid;
  wire link_31_west_credit;
  wire link_31_west_valid;

  BUFx2_ASAP7_75t_R late_buffer_0 (.A(core_clk), .Y(late_clk_0));
  BUFx2_ASAP7_75t_R late_buffer_1 (.A(late_clk_0), .Y(late_clk_1));
  BUFx2_ASAP7_75t_R late_buffer_2 (.A(late_clk_1), .Y(late_clk_2));
  BUFx2_ASAP7_75t_R late_buffer_3 (.A(late_clk_2), .Y(late_clk_3));
  BUFx2_ASAP7_75t_R late_buffer_4 (.A(late_clk_3), .Y(late_clk_4));
  BUFx2_ASAP7_75t_R late_buffer_5 (.A(late_clk_4), .Y(late_clk_5));
  BUFx2_ASAP7_75t_R late_buffer_6 (.A(late_clk_5), .Y(late_clk_6));
  BUFx2_ASAP7_75t_R late_buffer_7 (.A(late_clk_6), .Y(late_clk_7));

  cgra_tile \g_row[0].g_col[0].u_tile  (.core_clk(core_clk),
    .mesh_north_valid_out(),
    .mesh_north_credit_out(),
    .mesh_north_valid_in(1'b0),
    .mesh_north_credit_in(1'b0),
    .mesh_east_valid_out(link_00_east_valid),
    .mesh_east_credit_out(link_01_west_credit),
    .mesh_east_valid_in(link_01_west_valid),
    .mesh_east_credit_in(link_00_east_credit),
    .mesh_south_valid_out(link_00_south_valid),
    .mesh_south_credit_out(link_10_north_credit),
    .mesh_south_valid_in(link_10_north_valid),
    .mesh_south_credit_in(link_00_south_credit),
    .mesh_west_valid_out(),
    .mesh_west_credit_out(),
    .mesh_west_valid_in(1'b0),
    .mesh_west_credit_in(1'b0));
  cgra_tile \g_row[0].g_col[1].u_tile  (.core_clk(core_clk),
    .mesh_north_valid_out(),
    .mesh_north_credit_out(),
    .mesh_north_valid_in(1'b0),
    .mesh_north_credit_in(1'b0),
    .mesh_east_valid_out(),
    .mesh_east_credit_out(),
    .mesh_east_valid_in(1'b0),
    .mesh_east_credit_in(1'b0),
    .mesh_south_valid_out(link_01_south_valid),
    .mesh_south_credit_out(link_11_north_credit),
    .mesh_south_valid_in(link_11_north_valid),
    .mesh_south_credit_in(link_01_south_credit),
    .mesh_west_valid_out(link_01_west_valid),
    .mesh_west_credit_out(link_00_east_credit),
    .mesh_west_valid_in(link_00_east_valid),
    .mesh_west_credit_in(link_01_west_credit));
  cgra_tile \g_row[1].g_col[0].u_tile  (.core_clk(core_clk),
    .mesh_north_valid_out(link_10_north_valid),
    .mesh_north_credit_out(link_00_south_credit),
    .mesh_north_valid_in(link_00_south_valid),
    .mesh_north_credit_in(link_10_north_credit),
    .mesh_east_valid_out(link_10_east_valid),
    .mesh_east_credit_out(link_11_west_credit),
    .mesh_east_valid_in(link_11_west_valid),
    .mesh_east_credit_in(link_10_east_credit),
    .mesh_south_valid_out(link_10_south_valid),
    .mesh_south_credit_out(link_20_north_credit),
    .mesh_south_valid_in(link_20_north_valid),
    .mesh_south_credit_in(link_10_south_credit),
    .mesh_west_valid_out(),
    .mesh_west_credit_out(),
    .mesh_west_valid_in(1'b0),
    .mesh_west_credit_in(1'b0));
  cgra_tile \g_row[1].g_col[1].u_tile  (.core_clk(late_clk_7),
    .mesh_north_valid_out(link_11_north_valid),
    .mesh_north_credit_out(link_01_south_credit),
    .mesh_north_valid_in(link_01_south_valid),
    .mesh_north_credit_in(link_11_north_credit),
    .mesh_east_valid_out(),
    .mesh_east_credit_out(),
    .mesh_east_valid_in(1'b0),
    .mesh_east_credit_in(1'b0),
    .mesh_south_valid_out(link_11_south_valid),
    .mesh_south_credit_out(link_21_north_credit),
    .mesh_south_valid_in(link_21_north_valid),
    .mesh_south_credit_in(link_11_south_credit),
    .mesh_west_valid_out(link_11_west_valid),
    .mesh_west_credit_out(link_10_east_credit),
    .mesh_west_valid_in(link_10_east_valid),
    .mesh_west_credit_in(link_11_west_credit));
  cgra_tile \g_row[2].g_col[0].u_tile  (.core_clk(core_clk),
    .mesh_north_valid_out(link_20_north_valid),
    .mesh_north_credit_out(link_10_south_credit),
    .mesh_north_valid_in(link_10_south_valid),
    .mesh_north_credit_in(link_20_north_credit),
    .mesh_east_valid_out(link_20_east_valid),
    .mesh_east_credit_out(link_21_west_credit),
    .mesh_east_valid_in(link_21_west_valid),
    .mesh_east_credit_in(link_20_east_credit),
    .mesh_south_valid_out(link_20_south_valid),
    .mesh_south_credit_out(link_30_north_credit),
    .mesh_south_valid_in(link_30_north_valid),
    .mesh_south_credit_in(link_20_south_credit),
    .mesh_west_valid_out(),
    .mesh_west_credit_out(),
    .mesh_west_valid_in(1'b0),
    .mesh_west_credit_in(1'b0));
  cgra_tile \g_row[2].g_col[1].u_tile  (.core_clk(core_clk),
    .mesh_north_valid_out(link_21_north_valid),
    .mesh_north_credit_out(link_11_south_credit),
    .mesh_north_valid_in(link_11_south_valid),
    .mesh_north_credit_in(link_21_north_credit),
    .mesh_east_valid_out(),
    .mesh_east_credit_out(),
    .mesh_east_valid_in(1'b0),
    .mesh_east_credit_in(1'b0),
    .mesh_south_valid_out(link_21_south_valid),
    .mesh_south_credit_out(link_31_north_credit),
    .mesh_south_valid_in(link_31_north_valid),
    .mesh_south_credit_in(link_21_south_credit),
    .mesh_west_valid_out(link_21_west_valid),
    .mesh_west_credit_out(link_20_east_credit),
    .mesh_west_valid_in(link_20_east_valid),
    .mesh_west_credit_in(link_21_west_credit));
  cgra_tile \g_row[3].g_col[0].u_tile  (.core_clk(core_clk),
    .mesh_north_valid_out(link_30_north_valid),
    .mesh_north_credit_out(link_20_south_credit),
    .mesh_north_valid_in(link_20_south_valid),
    .mesh_north_credit_in(link_30_north_credit),
    .mesh_east_valid_out(link_30_east_valid),
    .mesh_east_credit_out(link_31_west_credit),
    .mesh_east_valid_in(link_31_west_valid),
    .mesh_east_credit_in(link_30_east_credit),
    .mesh_south_valid_out(),
    .mesh_south_credit_out(),
    .mesh_south_valid_in(1'b0),
    .mesh_south_credit_in(1'b0),
    .mesh_west_valid_out(),
    .mesh_west_credit_out(),
    .mesh_west_valid_in(1'b0),
    .mesh_west_credit_in(1'b0));
  cgra_tile \g_row[3].g_col[1].u_tile  (.core_clk(core_clk),
    .mesh_north_valid_out(link_31_north_valid),
    .mesh_north_credit_out(link_21_south_credit),
    .mesh_north_valid_in(link_21_south_valid),
    .mesh_north_credit_in(link_31_north_credit),
    .mesh_east_valid_out(),
    .mesh_east_credit_out(),
    .mesh_east_valid_in(1'b0),
    .mesh_east_credit_in(1'b0),
    .mesh_south_valid_out(),
    .mesh_south_credit_out(),
    .mesh_south_valid_in(1'b0),
    .mesh_south_credit_in(1'b0),
    .mesh_west_valid_out(link_31_west_valid),
    .mesh_west_credit_out(link_30_east_credit),
    .mesh_west_valid_in(link_30_east_valid),
    .mesh_west_credit_in(link_31_west_credit));
endmodule
