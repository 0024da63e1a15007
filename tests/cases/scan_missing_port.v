// Scan case without scan_en
// level: cluster
// expect: has no port scan_en
module nc_cluster (clk, rst_n, test_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input test_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;

 SDFHx1_ASAP7_75t_L first (.CLK(clk), .QN(scan_out[0]), .D(1'b0), .SE(test_mode), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L second (.CLK(clk), .QN(scan_out[1]), .D(1'b0), .SE(test_mode), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L third (.CLK(clk), .QN(scan_out[2]), .D(1'b0), .SE(test_mode), .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L fourth (.CLK(clk), .QN(scan_out[3]), .D(1'b0), .SE(test_mode), .SI(scan_in[3]));
endmodule
