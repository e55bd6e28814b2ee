// A small clock tree: a root buffer, a plain branch, a gated branch and an SRAM branch
module clock_case (clk, enable, d, q);
  input clk;
  input enable;
  input d;
  output [3:0] q;
  wire root;
  wire left;
  wire right;
  wire gated;
  wire memory;
  BUFx4_ASAP7_75t_L u_root (.A(clk), .Y(root));
  BUFx4_ASAP7_75t_L u_left (.A(root), .Y(left));
  BUFx4_ASAP7_75t_L u_right (.A(root), .Y(right));
  BUFx12f_ASAP7_75t_L u_memory (.A(root), .Y(memory));
  ICGx1_ASAP7_75t_L u_gate (.CLK(right), .ENA(enable), .SE(1'b0), .GCLK(gated));
  DFFHQNx1_ASAP7_75t_L u_flop0 (.CLK(left), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L u_flop1 (.CLK(left), .D(d), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_L u_flop2 (.CLK(gated), .D(d), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_L u_flop3 (.CLK(gated), .D(d), .QN(q[3]));
  fakeram_256x64 u_sram (.clk(memory));
endmodule
