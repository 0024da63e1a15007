# nc_core sources, after the cluster's

CORE_RTL = \
  rtl/nc_sync.sv \
  rtl/nc_reset_sync.sv \
  rtl/nc_event_queue.sv \
  rtl/nc_spike_buffer.sv \
  rtl/nc_layer_table.sv \
  rtl/nc_ingress.sv \
  rtl/nc_broadcast.sv \
  rtl/nc_egress.sv \
  rtl/nc_regport.sv \
  rtl/nc_core.sv
