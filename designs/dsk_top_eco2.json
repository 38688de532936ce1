{
  "top": "dsk_top",
  "files": [
    "build/eco2/src/rtl/dsk_pkg.sv",
    "build/eco2/src/rtl/dsk_clock_gate.sv",
    "build/eco2/src/rtl/dsk_reset_sync.sv",
    "build/eco2/src/rtl/dsk_regfile_64x64.sv",
    "build/eco2/src/rtl/dsk_slice_counter.sv",
    "build/eco2/src/rtl/dsk_slice_registers.sv",
    "build/eco2/src/rtl/dsk_slice_probe.sv",
    "build/eco2/src/rtl/dsk_delay_line.sv",
    "build/eco2/src/rtl/dsk_link.sv",
    "build/eco2/src/rtl/dsk_slice.sv",
    "build/eco2/src/rtl/dsk_sync.sv",
    "build/eco2/src/rtl/dsk_ram_256x64.sv",
    "build/eco2/src/rtl/dsk_top_ring_node.sv",
    "build/eco2/src/rtl/dsk_top_ring_target.sv",
    "build/eco2/src/rtl/dsk_top_registers.sv",
    "build/eco2/src/rtl/dsk_top_chip_time.sv",
    "build/eco2/src/rtl/dsk_top_probe_queue.sv",
    "build/eco2/src/rtl/dsk_top_latency_table.sv",
    "build/eco2/src/rtl/dsk_top_builder.sv",
    "build/eco2/src/rtl/dsk_top_flow_table.sv",
    "build/eco2/src/rtl/dsk_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsk_tb",
    "files": [
      "build/eco2/src/model/dsk_model_pkg.sv",
      "build/eco2/src/tb/dsk_tb_pkg.sv",
      "build/eco2/src/tb/dsk_tb_ring.sv",
      "build/eco2/src/tb/dsk_tb_core.sv",
      "build/eco2/src/tb/dsk_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=delay_line",
      "+test=wrap",
      "+test=probes,lookup_invalid",
      "+test=build,window_miss",
      "+test=epoch",
      "+test=stale",
      "+test=ring,register_map",
      "+test=resets",
      "+test=crossing",
      "+test=random",
      "+test=write_back"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/src/model/dsk_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "dsk_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dsk_top/config.mk",
    "sdc": [
      "constraints/dsk_top_func.sdc"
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
