// Scan case without scan flops
// level: cluster
// expect: the netlist has no scan flop
module nc_cluster (clk, rst_n, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;

 BUFx2_ASAP7_75t_R out0 (.A(scan_in[0]), .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R out1 (.A(scan_in[1]), .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R out2 (.A(scan_in[2]), .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R out3 (.A(scan_in[3]), .Y(scan_out[3]));
endmodule
