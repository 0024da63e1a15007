// Scan case with behavioural code
// level: cluster
// expect: cannot read a statement
module nc_cluster (clk, rst_n, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;
 reg [3:0] scan_out;

 always @(posedge clk) scan_out <= ~scan_in;
endmodule
