module scan_block (clk,
    enable,
    scan_en,
    test_mode,
    d,
    q,
    scan_in,
    scan_out);
 input clk;
 input enable;
 input scan_en;
 input test_mode;
 input d;
 output q;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated;
 wire a0, a1, a2, b0, b1, b1n;
 wire link_0, latch_0, latch_1;

 ICGx1_ASAP7_75t_R gate_0 (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated));
 SDFHx1_ASAP7_75t_L a_0 (.CLK(clk), .QN(a0), .D(d), .SE(scan_en), .SI(scan_in[0]));
 BUFx2_ASAP7_75t_SL buffer_0 (.A(a0), .Y(link_0));
 SDFHx2_ASAP7_75t_L a_1 (.CLK(gated), .QN(a1), .D(a0), .SE(scan_en), .SI(link_0));
 SDFHx1_ASAP7_75t_L a_2 (.CLK(gated), .QN(a2), .D(d), .SE(scan_en), .SI(a1));
 DLLx1_ASAP7_75t_L lockup_0 (.CLK(clk), .D(a2), .Q(latch_0));
 SDFHx1_ASAP7_75t_L b_0 (.CLK(gated), .QN(b0), .D(a2), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L b_1 (.CLK(clk), .QN(b1), .D(b0), .SE(scan_en), .SI(b0));
 INVx1_ASAP7_75t_R invert_0 (.A(b1), .Y(b1n));
 DLLx1_ASAP7_75t_L lockup_1 (.CLK(clk), .D(b1n), .Q(latch_1));
 AND2x2_ASAP7_75t_L output_0 (.A(b1), .B(a2), .Y(q));
 assign scan_out[0] = latch_0;
 assign scan_out[1] = latch_1;
endmodule
