// Scan chains with faults

module mxe (clk,
    rst_n,
    ring_clk,
    ring_rst_n,
    op_valid,
    fill_valid,
    fill_first,
    coef_ready,
    ring_in_valid,
    scan_en,
    scan_mode,
    op_ready,
    fill_ready,
    coef_valid,
    coef_last,
    cost_valid,
    ring_out_valid,
    op_data,
    fill_data,
    ring_in_data,
    scan_in,
    coef_data,
    cost_data,
    ring_out_data,
    scan_out);
 input clk;
 input rst_n;
 input ring_clk;
 input ring_rst_n;
 input op_valid;
 input fill_valid;
 input fill_first;
 input coef_ready;
 input ring_in_valid;
 input scan_en;
 input scan_mode;
 output op_ready;
 output fill_ready;
 output coef_valid;
 output coef_last;
 output cost_valid;
 output ring_out_valid;
 input [63:0] op_data;
 input [127:0] fill_data;
 input [7:0] ring_in_data;
 input [16:0] scan_in;
 output [127:0] coef_data;
 output [31:0] cost_data;
 output [7:0] ring_out_data;
 output [16:0] scan_out;
 wire tie_low;
 wire gated_clk;
 wire c0_f0_qn;
 wire c0_f1_qn;
 wire c1_f0_qn;
 wire c1_f1_qn;
 wire c2_f0_qn;
 wire c2_f1_qn;
 wire c3_f0_qn;
 wire c3_f1_qn;
 wire c4_f0_qn;
 wire c4_f1_qn;
 wire c5_f0_qn;
 wire c5_f1_qn;
 wire c6_f0_qn;
 wire c6_f1_qn;
 wire c7_f0_qn;
 wire c7_f1_qn;
 wire c8_f0_qn;
 wire c8_f1_qn;
 wire c9_f0_qn;
 wire c9_f1_qn;
 wire c9_f2_qn;
 wire c10_f0_qn;
 wire c10_f1_qn;
 wire c11_f0_qn;
 wire c11_f1_qn;
 wire c12_f0_qn;
 wire c12_f1_qn;
 wire c13_f0_qn;
 wire c13_f1_qn;
 wire c14_f0_qn;
 wire c14_f1_qn;
 wire c15_f0_qn;
 wire c15_f1_qn;
 wire c16_f0_qn;
 wire c16_f1_qn;

 TIELOx1_ASAP7_75t_R tie (.L(tie_low));
 ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(tie_low), .SE(scan_en), .GCLK(gated_clk));

 // Chain 0 holds a ring_clk flop, chain 16 a clk flop
 SDFHx1_ASAP7_75t_R c0_f0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[0]), .QN(c0_f0_qn));
 SDFHx1_ASAP7_75t_R c0_f1 (.CLK(ring_clk), .D(tie_low), .SE(scan_en), .SI(c0_f0_qn), .QN(c0_f1_qn));
 SDFHx1_ASAP7_75t_R c0_f2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c0_f1_qn), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R c1_f0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[1]), .QN(c1_f0_qn));
 SDFHx1_ASAP7_75t_R c1_f1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c1_f0_qn), .QN(c1_f1_qn));
 SDFHx1_ASAP7_75t_R c1_f2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c1_f1_qn), .QN(scan_out[1]));

 // Chain 2 starts on its second flop
 SDFHx1_ASAP7_75t_R c2_f1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[2]), .QN(c2_f1_qn));
 SDFHx1_ASAP7_75t_R c2_f0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c2_f1_qn), .QN(c2_f0_qn));
 SDFHx1_ASAP7_75t_R c2_f2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c2_f0_qn), .QN(scan_out[2]));

 // Chain 3 runs behind a clock gate
 SDFHx1_ASAP7_75t_R c3_f0 (.CLK(gated_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[3]), .QN(c3_f0_qn));
 SDFHx1_ASAP7_75t_R c3_f1 (.CLK(gated_clk), .D(tie_low), .SE(scan_en), .SI(c3_f0_qn), .QN(c3_f1_qn));
 SDFHx1_ASAP7_75t_R c3_f2 (.CLK(gated_clk), .D(tie_low), .SE(scan_en), .SI(c3_f1_qn), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_R c4_f0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[4]), .QN(c4_f0_qn));
 SDFHx1_ASAP7_75t_R c4_f1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c4_f0_qn), .QN(c4_f1_qn));
 SDFHx1_ASAP7_75t_R c4_f2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c4_f1_qn), .QN(scan_out[4]));

 // Chain 5 is broken after its first flop
 SDFHx1_ASAP7_75t_R c5_f0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[5]), .QN(c5_f0_qn));
 SDFHx1_ASAP7_75t_R c5_f1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(tie_low), .QN(c5_f1_qn));
 SDFHx1_ASAP7_75t_R c5_f2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c5_f1_qn), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_R c6_f0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[6]), .QN(c6_f0_qn));
 SDFHx1_ASAP7_75t_R c6_f1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c6_f0_qn), .QN(c6_f1_qn));
 SDFHx1_ASAP7_75t_R c6_f2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c6_f1_qn), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_R c7_f0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[7]), .QN(c7_f0_qn));
 SDFHx1_ASAP7_75t_R c7_f1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c7_f0_qn), .QN(c7_f1_qn));
 SDFHx1_ASAP7_75t_R c7_f2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c7_f1_qn), .QN(scan_out[7]));
 SDFHx1_ASAP7_75t_R c8_f0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[8]), .QN(c8_f0_qn));
 SDFHx1_ASAP7_75t_R c8_f1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c8_f0_qn), .QN(c8_f1_qn));
 SDFHx1_ASAP7_75t_R c8_f2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c8_f1_qn), .QN(scan_out[8]));

 // Chain 9 is one flop longer than listed
 SDFHx1_ASAP7_75t_R c9_f0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[9]), .QN(c9_f0_qn));
 SDFHx1_ASAP7_75t_R c9_f1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c9_f0_qn), .QN(c9_f1_qn));
 SDFHx1_ASAP7_75t_R c9_f2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c9_f1_qn), .QN(c9_f2_qn));
 SDFHx1_ASAP7_75t_R c9_f3 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c9_f2_qn), .QN(scan_out[9]));
 SDFHx1_ASAP7_75t_R c10_f0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[10]), .QN(c10_f0_qn));
 SDFHx1_ASAP7_75t_R c10_f1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c10_f0_qn), .QN(c10_f1_qn));
 SDFHx1_ASAP7_75t_R c10_f2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c10_f1_qn), .QN(scan_out[10]));
 SDFHx1_ASAP7_75t_R c11_f0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[11]), .QN(c11_f0_qn));
 SDFHx1_ASAP7_75t_R c11_f1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c11_f0_qn), .QN(c11_f1_qn));
 SDFHx1_ASAP7_75t_R c11_f2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c11_f1_qn), .QN(scan_out[11]));
 SDFHx1_ASAP7_75t_R c12_f0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[12]), .QN(c12_f0_qn));
 SDFHx1_ASAP7_75t_R c12_f1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c12_f0_qn), .QN(c12_f1_qn));
 SDFHx1_ASAP7_75t_R c12_f2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c12_f1_qn), .QN(scan_out[12]));
 SDFHx1_ASAP7_75t_R c13_f0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[13]), .QN(c13_f0_qn));
 SDFHx1_ASAP7_75t_R c13_f1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c13_f0_qn), .QN(c13_f1_qn));
 SDFHx1_ASAP7_75t_R c13_f2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c13_f1_qn), .QN(scan_out[13]));
 SDFHx1_ASAP7_75t_R c14_f0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[14]), .QN(c14_f0_qn));
 SDFHx1_ASAP7_75t_R c14_f1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c14_f0_qn), .QN(c14_f1_qn));
 SDFHx1_ASAP7_75t_R c14_f2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c14_f1_qn), .QN(scan_out[14]));
 SDFHx1_ASAP7_75t_R c15_f0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(scan_in[15]), .QN(c15_f0_qn));
 SDFHx1_ASAP7_75t_R c15_f1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c15_f0_qn), .QN(c15_f1_qn));
 SDFHx1_ASAP7_75t_R c15_f2 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c15_f1_qn), .QN(scan_out[15]));
 SDFHx1_ASAP7_75t_R c16_f0 (.CLK(ring_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[16]), .QN(c16_f0_qn));
 SDFHx1_ASAP7_75t_R c16_f1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(c16_f0_qn), .QN(c16_f1_qn));
 SDFHx1_ASAP7_75t_R c16_f2 (.CLK(ring_clk), .D(tie_low), .SE(scan_en), .SI(c16_f1_qn), .QN(scan_out[16]));
endmodule
