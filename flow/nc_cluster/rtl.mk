# nc_cluster sources, package first

CLUSTER_RTL = \
  rtl/nc_pkg.sv \
  rtl/nc_clock_gate.sv \
  rtl/nc_weight_bank.sv \
  rtl/nc_state_bank.sv \
  rtl/nc_lane_fifo.sv \
  rtl/nc_lane_agu.sv \
  rtl/nc_lane_acc.sv \
  rtl/nc_lane.sv \
  rtl/nc_spike_packer.sv \
  rtl/nc_cluster.sv
