// Two of five standard cells are SLVT, above the 25% limit
module vt_slvt_heavy (a, b, y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;

 TAPCELL_ASAP7_75t_R tap0 ();
 NAND2xp5_ASAP7_75t_SL nand0 (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_L inverter0 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_SL buffer0 (.A(n2), .Y(n3));
 INVx1_ASAP7_75t_R inverter1 (.A(n3), .Y(n4));
 INVx1_ASAP7_75t_L inverter2 (.A(n4), .Y(y));
endmodule
