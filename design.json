{
  "top": "margilan_sxe",
  "files": [
    "rtl/sxe_pkg.sv",
    "rtl/margilan_sxe.sv",
    "rtl/sxe_clock_gate.sv",
    "rtl/sxe_crossbar.sv",
    "rtl/sxe_crossbar_arbiter.sv",
    "rtl/sxe_crossbar_fifo.sv",
    "rtl/sxe_dest_queue.sv",
    "rtl/sxe_head_ram.sv",
    "rtl/sxe_host_ahb.sv",
    "rtl/sxe_host_bridge.sv",
    "rtl/sxe_host_regs.sv",
    "rtl/sxe_ingress.sv",
    "rtl/sxe_lane.sv",
    "rtl/sxe_node_ram.sv",
    "rtl/sxe_queue_ram.sv",
    "rtl/sxe_reset_sync.sv",
    "rtl/sxe_scaler.sv",
    "rtl/sxe_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sxe_tb",
    "files": [
      "model/sxe_model.sv",
      "tb/sxe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_dest",
      "+test=walk_pause",
      "+test=core_reset",
      "+test=reset_host",
      "+test=held_write_reset",
      "+test=list_reuse",
      "+test=credit_gaps",
      "+test=registers",
      "+test=scaler",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sxe_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/margilan_sxe_func_1500.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
