// Four chains of three scan flops; the middle flop of chain 2 has its scan enable tied low
module senna_lane (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire chain0_q0;
 wire chain0_q1;
 wire chain0_q2;
 wire chain1_q0;
 wire chain1_q1;
 wire chain1_n1;
 wire chain1_q2;
 wire chain2_q0;
 wire chain2_q1;
 wire chain2_q2;
 wire chain3_q0;
 wire chain3_q1;
 wire chain3_q2;

 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
 SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
 SDFHx1_ASAP7_75t_R chain0_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_q1), .QN(chain0_q2));
 assign scan_out[0] = chain0_q2;
 SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
 SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));
 INVx1_ASAP7_75t_R chain1_inverter (.A(chain1_q1), .Y(chain1_n1));
 SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1_n1), .QN(chain1_q2));
 assign scan_out[1] = chain1_q2;
 SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
 SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(clk), .D(1'b0), .SE(1'b0), .SI(chain2_q0), .QN(chain2_q1));
 SDFHx1_ASAP7_75t_R chain2_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2_q1), .QN(chain2_q2));
 assign scan_out[2] = chain2_q2;
 SDFHx1_ASAP7_75t_R chain3_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
 SDFHx1_ASAP7_75t_R chain3_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain3_q0), .QN(chain3_q1));
 SDFHx1_ASAP7_75t_R chain3_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain3_q1), .QN(chain3_q2));
 assign scan_out[3] = chain3_q2;
endmodule
