// Four chains of three scan flops before stitching: scan inputs open, scan outputs tied low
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
 wire chain1_q2;
 wire chain2_q0;
 wire chain2_q1;
 wire chain2_q2;
 wire chain3_q0;
 wire chain3_q1;
 wire chain3_q2;

 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(), .QN(chain0_q0));
 SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(), .QN(chain0_q1));
 SDFHx1_ASAP7_75t_R chain0_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(), .QN(chain0_q2));
 TIELOx1_ASAP7_75t_R tie0 (.L(scan_out[0]));
 SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(), .QN(chain1_q0));
 SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(), .QN(chain1_q1));
 SDFHx1_ASAP7_75t_R chain1_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(), .QN(chain1_q2));
 TIELOx1_ASAP7_75t_R tie1 (.L(scan_out[1]));
 SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(), .QN(chain2_q0));
 SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(), .QN(chain2_q1));
 SDFHx1_ASAP7_75t_R chain2_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(), .QN(chain2_q2));
 TIELOx1_ASAP7_75t_R tie2 (.L(scan_out[2]));
 SDFHx1_ASAP7_75t_R chain3_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(), .QN(chain3_q0));
 SDFHx1_ASAP7_75t_R chain3_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(), .QN(chain3_q1));
 SDFHx1_ASAP7_75t_R chain3_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(), .QN(chain3_q2));
 TIELOx1_ASAP7_75t_R tie3 (.L(scan_out[3]));
endmodule
