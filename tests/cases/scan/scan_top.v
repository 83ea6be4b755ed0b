module scan_top (clk,
    scan_en,
    test_mode,
    d,
    q,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input d;
 output q;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire q_west, q_east, tail_qn, own_qn;
 wire [1:0] link;
 wire [1:0] exit;

 scan_block u_west (.clk(clk), .enable(1'b0), .scan_en(scan_en), .test_mode(test_mode), .d(d),
    .q(q_west), .scan_in({scan_in[1], scan_in[0]}), .scan_out(link));
 scan_block u_east (.clk(clk), .enable(1'b1), .scan_en(scan_en), .test_mode(test_mode), .d(q_west),
    .q(q_east), .scan_in(link), .scan_out(exit));
 SDFHx1_ASAP7_75t_L scan_tail_1 (.CLK(clk), .QN(tail_qn), .D(1'b0), .SE(scan_en), .SI(exit[0]));
 SDFHx1_ASAP7_75t_L own_0 (.CLK(clk), .QN(own_qn), .D(q_east), .SE(scan_en), .SI(scan_in[2]));
 assign scan_out[0] = tail_qn;
 assign scan_out[1] = exit[1];
 assign scan_out[2] = own_qn;
 assign q = own_qn;
endmodule
