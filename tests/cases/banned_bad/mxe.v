// Netlist with one banned buffer

module mxe (a, b, y);
 input a;
 input b;
 output y;
 wire n1;
 wire n2;
 wire n3;

 INVx1_ASAP7_75t_R u1 (.A(a), .Y(n1));
 XOR2xp5_ASAP7_75t_R u2 (.A(n1), .B(b), .Y(n2));
 BUFx16f_ASAP7_75t_L u3 (.A(n2), .Y(n3));
 XNOR2xp5_ASAP7_75t_L u4 (.A(n3), .B(b), .Y(y));
endmodule
