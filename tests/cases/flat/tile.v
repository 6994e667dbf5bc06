// ============================================================================
// tile.v : small cgra_tile with one register per mesh pin
// ============================================================================

module cgra_tile (core_clk,
    mesh_north_valid_out,
    mesh_north_credit_out,
    mesh_north_valid_in,
    mesh_north_credit_in,
    mesh_east_valid_out,
    mesh_east_credit_out,
    mesh_east_valid_in,
    mesh_east_credit_in,
    mesh_south_valid_out,
    mesh_south_credit_out,
    mesh_south_valid_in,
    mesh_south_credit_in,
    mesh_west_valid_out,
    mesh_west_credit_out,
    mesh_west_valid_in,
    mesh_west_credit_in);
  input core_clk;
  output mesh_north_valid_out;
  output mesh_north_credit_out;
  input mesh_north_valid_in;
  input mesh_north_credit_in;
  output mesh_east_valid_out;
  output mesh_east_credit_out;
  input mesh_east_valid_in;
  input mesh_east_credit_in;
  output mesh_south_valid_out;
  output mesh_south_credit_out;
  input mesh_south_valid_in;
  input mesh_south_credit_in;
  output mesh_west_valid_out;
  output mesh_west_credit_out;
  input mesh_west_valid_in;
  input mesh_west_credit_in;

  DFFHQNx1_ASAP7_75t_R north_valid_reg (.CLK(core_clk), .D(mesh_north_valid_out), .QN(mesh_north_valid_out));
  DFFHQNx1_ASAP7_75t_R north_credit_reg (.CLK(core_clk), .D(mesh_north_credit_out), .QN(mesh_north_credit_out));
  DFFHQNx1_ASAP7_75t_R north_buffer_reg (.CLK(core_clk), .D(mesh_north_valid_in));
  DFFHQNx1_ASAP7_75t_R north_count_reg (.CLK(core_clk), .D(mesh_north_credit_in));
  DFFHQNx1_ASAP7_75t_R east_valid_reg (.CLK(core_clk), .D(mesh_east_valid_out), .QN(mesh_east_valid_out));
  DFFHQNx1_ASAP7_75t_R east_credit_reg (.CLK(core_clk), .D(mesh_east_credit_out), .QN(mesh_east_credit_out));
  DFFHQNx1_ASAP7_75t_R east_buffer_reg (.CLK(core_clk), .D(mesh_east_valid_in));
  DFFHQNx1_ASAP7_75t_R east_count_reg (.CLK(core_clk), .D(mesh_east_credit_in));
  DFFHQNx1_ASAP7_75t_R south_valid_reg (.CLK(core_clk), .D(mesh_south_valid_out), .QN(mesh_south_valid_out));
  DFFHQNx1_ASAP7_75t_R south_credit_reg (.CLK(core_clk), .D(mesh_south_credit_out), .QN(mesh_south_credit_out));
  DFFHQNx1_ASAP7_75t_R south_buffer_reg (.CLK(core_clk), .D(mesh_south_valid_in));
  DFFHQNx1_ASAP7_75t_R south_count_reg (.CLK(core_clk), .D(mesh_south_credit_in));
  DFFHQNx1_ASAP7_75t_R west_valid_reg (.CLK(core_clk), .D(mesh_west_valid_out), .QN(mesh_west_valid_out));
  DFFHQNx1_ASAP7_75t_R west_credit_reg (.CLK(core_clk), .D(mesh_west_credit_out), .QN(mesh_west_credit_out));
  DFFHQNx1_ASAP7_75t_R west_buffer_reg (.CLK(core_clk), .D(mesh_west_valid_in));
  DFFHQNx1_ASAP7_75t_R west_count_reg (.CLK(core_clk), .D(mesh_west_credit_in));
endmodule
