// Scan case with three clusters at the top
// level: core
// expect: nc_core holds 3 nc_cluster instances, not 4
module nc_core (clk, rst_n, reg_clk, reg_rst_n, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input reg_clk;
 input reg_rst_n;
 input scan_en;
 input test_mode;
 input [17:0] scan_in;
 output [17:0] scan_out;

 nc_cluster u_cluster0 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(scan_in[3:0]), .scan_out(scan_out[3:0]));
 nc_cluster u_cluster1 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(scan_in[7:4]), .scan_out(scan_out[7:4]));
 nc_cluster u_cluster2 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(scan_in[11:8]), .scan_out(scan_out[11:8]));
endmodule
