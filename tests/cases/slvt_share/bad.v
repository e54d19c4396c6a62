module slvt_heavy (a, b, y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire n9;

 TAPCELL_ASAP7_75t_R tap0 ();
 TAPCELL_ASAP7_75t_R tap1 ();
 NAND2x1_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_R g2 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_L g3 (.A(n2), .Y(n3));
 INVx1_ASAP7_75t_L g4 (.A(n3), .Y(n4));
 BUFx2_ASAP7_75t_R g5 (.A(n4), .Y(n5));
 INVx1_ASAP7_75t_R g6 (.A(n5), .Y(n6));
 BUFx2_ASAP7_75t_R g7 (.A(n6), .Y(n7));
 BUFx2_ASAP7_75t_SL g8 (.A(n7), .Y(n8));
 INVx2_ASAP7_75t_SL g9 (.A(n8), .Y(n9));
 BUFx4_ASAP7_75t_SL \g10[0]  (.A(n9), .Y(y));
endmodule
