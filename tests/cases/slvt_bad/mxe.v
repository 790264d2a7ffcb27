// Netlist with five SLVT cells in eight

module mxe (a, b, y);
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

 INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
 NAND2xp5_ASAP7_75t_SL u2 (.A(n1), .B(b), .Y(n2));
 NOR2xp33_ASAP7_75t_SL u3 (.A(n2), .B(a), .Y(n3));
 BUFx2_ASAP7_75t_SL u4 (.A(n3), .Y(n4));
 AND2x2_ASAP7_75t_SL u5 (.A(n4), .B(b), .Y(n5));
 INVx1_ASAP7_75t_R u6 (.A(n5), .Y(n6));
 BUFx2_ASAP7_75t_L u7 (.A(n6), .Y(n7));
 INVx1_ASAP7_75t_R u8 (.A(n7), .Y(y));
endmodule
