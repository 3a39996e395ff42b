{
  "top": "bis",
  "files": [
    "rtl/bis_pkg.sv",
    "rtl/bis_clock_gate.sv",
    "rtl/bis_revision.sv",
    "rtl/bis_entry_count.sv",
    "rtl/bis_sync.sv",
    "rtl/bis_reset_sync.sv",
    "rtl/bis_sram_dir.sv",
    "rtl/bis_sram_queue.sv",
    "rtl/bis_ring_node.sv",
    "rtl/bis_config.sv",
    "rtl/bis_ingress.sv",
    "rtl/bis_release_walker.sv",
    "rtl/bis_issue.sv",
    "rtl/bis_tracker.sv",
    "rtl/bis_way_slice.sv",
    "rtl/bis_decide.sv",
    "rtl/bis_dir_write.sv",
    "rtl/bis_snoop_queue.sv",
    "rtl/bis_replay_queue.sv",
    "rtl/bis_ack_ingress.sv",
    "rtl/bis_response.sv",
    "rtl/bis.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bis_tb",
    "files": [
      "tb/bis_ref_pkg.sv",
      "tb/bis_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +backpressure",
      "+test=release",
      "+test=ecc",
      "+test=replay_full",
      "+test=tracker_full",
      "+test=reset_main",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=directed",
      "+test=credits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/bis_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/tools.mk",
    "sdc": [
      "constraints/bis_func.sdc",
      "constraints/bis_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_rate_pct",
    "claimed": 28.9
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
