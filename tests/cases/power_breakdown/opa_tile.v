// Hand-written test input of the power breakdown script, not a netlist of the tile
module opa_tile (clk,
    scan_en,
    scan_in,
    x_in_valid,
    pb_out,
    pb_in,
    x_in_data,
    x_out_data);
 input clk;
 input scan_en;
 input scan_in;
 input x_in_valid;
 output pb_out;
 input [1:0] pb_in;
 input [1:0] x_in_data;
 output [1:0] x_out_data;

 wire clknet_0_clk;
 wire x_gclk;
 wire net1;
 wire _000_;
 wire _001_;

 BUFx12_ASAP7_75t_L clkbuf_0_clk (.A(clk), .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_L \u_x_gate.u_icg  (.ENA(x_in_valid), .GCLK(x_gclk), .SE(scan_en), .CLK(clknet_0_clk));
 HB1xp67_ASAP7_75t_L hold1 (.A(x_in_data[0]), .Y(net1));
 SDFHx1_ASAP7_75t_L \x_data_q[0]$_DFF_P_  (.CLK(x_gclk), .QN(x_out_data[0]), .D(net1), .SE(scan_en), .SI(scan_in));
 SDFHx1_ASAP7_75t_L \x_data_q[1]$_DFF_P_  (.CLK(x_gclk), .QN(x_out_data[1]), .D(x_in_data[1]), .SE(scan_en),
    .SI(x_out_data[0]));
 INVx1_ASAP7_75t_L _124_ (.A(pb_in[1]), .Y(_000_));
 NAND2x1_ASAP7_75t_L _123_ (.A(pb_in[0]), .B(_000_), .Y(_001_));
 SDFHx1_ASAP7_75t_L \pb_q[0]$_DFF_P_  (.CLK(clknet_0_clk), .QN(pb_out), .D(_001_), .SE(scan_en), .SI(x_out_data[1]));
endmodule
