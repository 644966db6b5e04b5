// The small netlist with the second flip-flop of chain 1 cut off its chain (SI tied low)
module scan_shift_small (clk, scan_en, test_mode, data_in, data_out, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input data_in;
  output data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire enable;
  wire gated_clk;
  wire scan_in_0;
  wire f0_qn, f0_qn_b, f1_qn, f2_qn;
  wire g0_qn, g0_qn_d, g1_qn, g2_qn, g2_d;
  wire lockup1_q;

  // Scan enable and clock gate
  BUFx2_ASAP7_75t_R u_enable_buffer (.A(scan_en), .Y(enable));
  ICGx2_ASAP7_75t_R u_clock_gate (.CLK(clk), .ENA(data_in), .SE(test_mode), .GCLK(gated_clk));

  // Chain 0
  BUFx2_ASAP7_75t_L u_in_buffer (.A(scan_in[0]), .Y(scan_in_0));
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(data_in), .SE(enable), .SI(scan_in_0), .QN(f0_qn));
  INVx1_ASAP7_75t_R u_hop_inverter (.A(f0_qn), .Y(f0_qn_b));
  SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(g1_qn), .SE(enable), .SI(f0_qn_b), .QN(f1_qn));
  SDFHx2_ASAP7_75t_SL f2 (.CLK(gated_clk), .D(f0_qn), .SE(enable), .SI(f1_qn), .QN(f2_qn));
  DLLx1_ASAP7_75t_L lockup0 (.CLK(gated_clk), .D(f2_qn), .Q(scan_out[0]));

  // Chain 1
  SDFHx1_ASAP7_75t_R g0 (.CLK(clk), .D(f2_qn), .SE(enable), .SI(scan_in[1]), .QN(g0_qn));
  HB1xp67_ASAP7_75t_R u_hold (.A(g0_qn), .Y(g0_qn_d));
  SDFHx1_ASAP7_75t_R g1 (.CLK(clk), .D(f0_qn), .SE(enable), .SI(1'b0), .QN(g1_qn));
  AND2x2_ASAP7_75t_R u_logic (.A(g1_qn), .B(data_in), .Y(g2_d));
  SDFHx1_ASAP7_75t_R g2 (.CLK(clk), .D(g2_d), .SE(enable), .SI(g1_qn), .QN(g2_qn));
  DLLx1_ASAP7_75t_R lockup1 (.CLK(clk), .D(g2_qn), .Q(lockup1_q));
  BUFx2_ASAP7_75t_R u_out_buffer (.A(lockup1_q), .Y(scan_out[1]));

  INVx1_ASAP7_75t_R u_data_out (.A(g2_qn), .Y(data_out));
endmodule
