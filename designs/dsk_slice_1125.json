{
  "top": "dsk_slice",
  "files": [
    "rtl/dsk_pkg.sv",
    "rtl/dsk_clock_gate.sv",
    "rtl/dsk_reset_sync.sv",
    "rtl/dsk_regfile_64x64.sv",
    "rtl/dsk_slice_counter.sv",
    "rtl/dsk_slice_registers.sv",
    "rtl/dsk_slice_probe.sv",
    "rtl/dsk_delay_line.sv",
    "rtl/dsk_link.sv",
    "rtl/dsk_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dsk_tb",
    "files": [
      "rtl/dsk_sync.sv",
      "rtl/dsk_ram_256x64.sv",
      "rtl/dsk_top_ring_node.sv",
      "rtl/dsk_top_ring_target.sv",
      "rtl/dsk_top_registers.sv",
      "rtl/dsk_top_chip_time.sv",
      "rtl/dsk_top_probe_queue.sv",
      "rtl/dsk_top_latency_table.sv",
      "rtl/dsk_top_builder.sv",
      "rtl/dsk_top_flow_table.sv",
      "rtl/dsk_top.sv",
      "model/dsk_model_pkg.sv",
      "tb/dsk_tb_pkg.sv",
      "tb/dsk_tb_ring.sv",
      "tb/dsk_tb_core.sv",
      "tb/dsk_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=delay_line",
      "+test=wrap",
      "+test=probes",
      "+test=build",
      "+test=epoch",
      "+test=stale",
      "+test=ring",
      "+test=resets",
      "+test=crossing",
      "+test=random",
      "+test=write_back"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/plan.rst",
  "model": "model/dsk_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dsk_slice/config.mk",
    "sdc": [
      "constraints/dsk_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
