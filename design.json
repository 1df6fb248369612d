{
  "top": "vti",
  "files": [
    "rtl/vti_pkg.sv",
    "rtl/agu.sv",
    "rtl/cq.sv",
    "rtl/cq_server.sv",
    "rtl/fdd.sv",
    "rtl/fdd_cam.sv",
    "rtl/fdd_fifo.sv",
    "rtl/fdd_funnel.sv",
    "rtl/fdd_hash.sv",
    "rtl/fill.sv",
    "rtl/fill_arbiter.sv",
    "rtl/fill_compare.sv",
    "rtl/fill_entry.sv",
    "rtl/fill_resolve.sv",
    "rtl/fill_sequencer.sv",
    "rtl/icache.sv",
    "rtl/icache_bank.sv",
    "rtl/icache_request.sv",
    "rtl/icache_return.sv",
    "rtl/qfe.sv",
    "rtl/regs.sv",
    "rtl/regs_crossing.sv",
    "rtl/ring.sv",
    "rtl/ring_crossing.sv",
    "rtl/ring_node.sv",
    "rtl/vti.sv",
    "rtl/vti_clock_gate.sv",
    "rtl/vti_reset_sync.sv",
    "rtl/vti_sram_128x64.sv",
    "rtl/vti_sram_256x34.sv",
    "rtl/vti_sram_64x28.sv",
    "rtl/vti_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
    "top": "vti_tb",
    "files": [
      "tb/vti_tb_pkg.sv",
      "tb/vti_tb_ring_node.sv",
      "tb/vti_tb_ring.sv",
      "tb/vti_tb_l2.sv",
      "tb/vti_tb_feedback.sv",
      "tb/vti_tb_quad.sv",
      "tb/vti_tb_common.sv",
      "tb/vti_tb_tests_path.sv",
      "tb/vti_tb_tests_control.sv",
      "tb/vti_tb_tests_reset.sv",
      "tb/vti_tb_tests_random.sv",
      "tb/vti_tb_tests_enable.sv",
      "tb/vti_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=misses",
      "+test=feedback",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=mips",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=feedback_enable"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vti.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x28",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/vti.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
