{
  "top": "nc_core",
  "files": [
    "rtl/nc_pkg.sv",
    "rtl/nc_clock_gate.sv",
    "rtl/nc_weight_bank.sv",
    "rtl/nc_state_bank.sv",
    "rtl/nc_lane_fifo.sv",
    "rtl/nc_lane_agu.sv",
    "rtl/nc_lane_acc.sv",
    "rtl/nc_lane.sv",
    "rtl/nc_spike_packer.sv",
    "rtl/nc_cluster.sv",
    "rtl/nc_sync.sv",
    "rtl/nc_reset_sync.sv",
    "rtl/nc_event_queue.sv",
    "rtl/nc_spike_buffer.sv",
    "rtl/nc_layer_table.sv",
    "rtl/nc_ingress.sv",
    "rtl/nc_broadcast.sv",
    "rtl/nc_egress.sv",
    "rtl/nc_regport.sv",
    "rtl/nc_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.98,
      "target_ns": 0.98
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nc_core_tb",
    "files": [
      "tb/nc_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+case=workload +reg_phase_ps=2300",
      "+case=loads +reg_phase_ps=4700 +reg_gap=1",
      "+case=fire +reg_phase_ps=600",
      "+case=forward +reg_phase_ps=7100",
      "+case=burst +reg_phase_ps=3300 +reg_gap=2",
      "+case=order +reg_phase_ps=9100",
      "+case=egress +reg_phase_ps=1500",
      "+case=core_reset +reg_phase_ps=5300",
      "+case=reg_reset +reg_phase_ps=8300 +reg_gap=1",
      "+case=errors_reads +reg_phase_ps=200",
      "+case=stream +reg_phase_ps=6100",
      "+case=random +reg_phase_ps=3900 +reg_gap=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ncmodel.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x28",
    "nc_cluster"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nc_core/config.mk",
    "sdc": [
      "constraints/nc_core_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
