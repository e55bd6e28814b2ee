// Scan flops on clk and ctl_clk, one behind a clock gate, all on scan_en
module scan_enable_case (clk, ctl_clk, test_mode, scan_en, scan_in, scan_out, data_in);
 input clk;
 input ctl_clk;
 input test_mode;
 input scan_en;
 input scan_in;
 input data_in;
 output scan_out;

 wire gated_clk;
 wire q_0;
 wire q_1;
 wire q_2;
 wire q_3;
 wire enable;

 ICGx1_ASAP7_75t_L u_clock_gate (.CLK(clk), .ENA(data_in), .SE(scan_en), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L u_flop_0 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in), .QN(q_0));
 SDFHx1_ASAP7_75t_L u_flop_1 (.CLK(gated_clk), .D(q_0), .SE(scan_en), .SI(q_0), .QN(q_1));
 BUFx2_ASAP7_75t_L u_enable (.A(scan_en), .Y(enable));
 SDFHx1_ASAP7_75t_L u_flop_2 (.CLK(ctl_clk), .D(q_1), .SE(enable), .SI(q_1), .QN(q_2));
 SDFHx1_ASAP7_75t_L u_flop_3 (.CLK(ctl_clk), .D(q_2), .SE(enable), .SI(q_2), .QN(q_3));
 BUFx2_ASAP7_75t_L u_out (.A(q_3), .Y(scan_out));
endmodule
