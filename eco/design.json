{
  "top": "vti",
  "files": [
    "build/eco/src/rtl/vti_pkg.sv",
    "build/eco/src/rtl/agu.sv",
    "build/eco/src/rtl/cq.sv",
    "build/eco/src/rtl/cq_server.sv",
    "build/eco/src/rtl/fdd.sv",
    "build/eco/src/rtl/fdd_cam.sv",
    "build/eco/src/rtl/fdd_fifo.sv",
    "build/eco/src/rtl/fdd_funnel.sv",
    "build/eco/src/rtl/fdd_hash.sv",
    "build/eco/src/rtl/fill.sv",
    "build/eco/src/rtl/fill_arbiter.sv",
    "build/eco/src/rtl/fill_compare.sv",
    "build/eco/src/rtl/fill_entry.sv",
    "build/eco/src/rtl/fill_resolve.sv",
    "build/eco/src/rtl/fill_sequencer.sv",
    "build/eco/src/rtl/icache.sv",
    "build/eco/src/rtl/icache_bank.sv",
    "build/eco/src/rtl/icache_request.sv",
    "build/eco/src/rtl/icache_return.sv",
    "build/eco/src/rtl/qfe.sv",
    "build/eco/src/rtl/regs.sv",
    "build/eco/src/rtl/regs_crossing.sv",
    "build/eco/src/rtl/ring.sv",
    "build/eco/src/rtl/ring_crossing.sv",
    "build/eco/src/rtl/ring_node.sv",
    "build/eco/src/rtl/vti.sv",
    "build/eco/src/rtl/vti_clock_gate.sv",
    "build/eco/src/rtl/vti_reset_sync.sv",
    "build/eco/src/rtl/vti_sram_128x64.sv",
    "build/eco/src/rtl/vti_sram_256x34.sv",
    "build/eco/src/rtl/vti_sram_64x28.sv",
    "build/eco/src/rtl/vti_sync.sv"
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
      "build/eco/src/tb/vti_tb_pkg.sv",
      "build/eco/src/tb/vti_tb_ring_node.sv",
      "build/eco/src/tb/vti_tb_ring.sv",
      "build/eco/src/tb/vti_tb_l2.sv",
      "build/eco/src/tb/vti_tb_feedback.sv",
      "build/eco/src/tb/vti_tb_quad.sv",
      "build/eco/src/tb/vti_tb_common.sv",
      "build/eco/src/tb/vti_tb_tests_path.sv",
      "build/eco/src/tb/vti_tb_tests_control.sv",
      "build/eco/src/tb/vti_tb_tests_reset.sv",
      "build/eco/src/tb/vti_tb_tests_random.sv",
      "build/eco/src/tb/vti_tb_tests_enable.sv",
      "build/eco/src/tb/vti_tb.sv"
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
  "model": "build/eco/src/model/vti.py",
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
