// Scan case with three cluster chains
// level: cluster
// expect: scan_in is 3 bits wide
module nc_cluster (clk, rst_n, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;

 SDFHx1_ASAP7_75t_L first (.CLK(clk), .QN(scan_out[0]), .D(1'b0), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L second (.CLK(clk), .QN(scan_out[1]), .D(1'b0), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L third (.CLK(clk), .QN(scan_out[2]), .D(1'b0), .SE(scan_en), .SI(scan_in[2]));
endmodule
