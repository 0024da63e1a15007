# nc_core pin plan

# South edge, west to east, in the router's port order
set router_band {
  ingress {mesh_in_credit mesh_in_valid mesh_in_vc mesh_in_flit}
  clock   {clk rst_n}
  egress  {mesh_out_flit mesh_out_valid mesh_out_credit}
}

# West edge, south to north
set west_edge {
  register {reg_clk reg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata}
  test     {test_mode scan_en scan_in scan_out}
}
