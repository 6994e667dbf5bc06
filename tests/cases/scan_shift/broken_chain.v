// ============================================================================
// broken_chain.v : two short scan chains, the second broken
// ============================================================================
// Chain 0 passes a buffer, a clock gate, an inverter and the chain of a
// lower block. In chain 1 the middle flop has its scan enable tied low, so
// it captures D while shifting.

module scan_block (core_clk, scan_en, scan_in, scan_out, data_in);
  input core_clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input data_in;

  wire block_q0;

  SDFHx1_ASAP7_75t_R block_flop0 (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(block_q0));
  SDFHx1_ASAP7_75t_R block_flop1 (.CLK(core_clk), .D(block_q0), .SE(scan_en), .SI(block_q0), .QN(scan_out[0]));
endmodule

module scan_case (core_clk, scan_en, scan_in, scan_out, data_in);
  input core_clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;

  wire gated_clk;
  wire chain0_in;
  wire chain0_q0;
  wire chain0_q1;
  wire chain0_q1_inverted;
  wire chain0_block_out;
  wire chain1_q0;
  wire chain1_q1;
  wire function_net;

  TAPCELL_ASAP7_75t_R tap_0 ();

  ICGx1_ASAP7_75t_R clock_gate (.CLK(core_clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));

  BUFx2_ASAP7_75t_R chain0_buffer (.A(scan_in[0]), .Y(chain0_in));
  SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(chain0_in), .QN(chain0_q0));
  SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
  INVx1_ASAP7_75t_R chain0_inverter (.A(chain0_q1), .Y(chain0_q1_inverted));
  scan_block chain0_block (.core_clk(core_clk), .scan_en(scan_en), .scan_in(chain0_q1_inverted), .scan_out(chain0_block_out), .data_in(data_in));
  SDFHx1_ASAP7_75t_L chain0_flop2 (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(chain0_block_out), .QN(scan_out[0]));

  INVx1_ASAP7_75t_R function_inverter (.A(chain0_q0), .Y(function_net));
  SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(core_clk), .D(function_net), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
  SDFHx1_ASAP7_75t_SL chain1_flop1 (.CLK(core_clk), .D(data_in), .SE(1'b0), .SI(chain1_q0), .QN(chain1_q1));
  SDFHx2_ASAP7_75t_R chain1_flop2 (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(chain1_q1), .QN(scan_out[1]));
endmodule
