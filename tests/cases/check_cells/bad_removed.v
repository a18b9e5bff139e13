// A fractional-drive inverter, which the list removes
module removed_cell (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;

  NAND2x1_ASAP7_75t_R \u_core.g1  (.A(a), .B(b), .Y(n1));
  INVxp33_ASAP7_75t_L u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R \u_core.q_reg[0]  (.CLK(clk), .D(n2), .QN(y));
  TAPCELL_ASAP7_75t_R tap_1 ();
  FILLERxp5_ASAP7_75t_R fill_1 ();
endmodule
