// Netlist with two of its three cells in SLVT
module vt_mix_bad (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buffer (.A(n2), .Y(y));
endmodule
