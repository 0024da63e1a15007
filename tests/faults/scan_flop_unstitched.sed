# Scan flop left out of every chain
# expect: the chains hold

# Add a scan flop whose SI is tied low, as one that the stitching missed
0,/^endmodule/s/^endmodule/ SDFHx1_ASAP7_75t_L scan_fault_unstitched (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(1'b0), .QN());\nendmodule/
