{
  "top": "kaweah_rbn",
  "files": [
    "rtl/rbn_clock_gate.sv",
    "rtl/rbn_sram_512x64.sv",
    "rtl/rbn_sram_256x64.sv",
    "rtl/rbn_ingress.sv",
    "rtl/rbn_config.sv",
    "rtl/rbn_wedge.sv",
    "rtl/rbn_ring.sv",
    "rtl/rbn_view_buffer.sv",
    "rtl/rbn_plane_seq.sv",
    "rtl/rbn_read_sched.sv",
    "rtl/rbn_lane.sv",
    "rtl/rbn_egress.sv",
    "rtl/kaweah_rbn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kaweah_rbn_tb",
    "files": [
      "tb/kaweah_rbn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained_workload",
      "+test=bounds",
      "+test=flags",
      "+test=packets",
      "+test=random",
      "+test=reset_min",
      "+test=reset_random",
      "+test=ring_errors",
      "+test=ring_offsets",
      "+test=sync",
      "+test=wedge",
      "+test=random_resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rbn_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kaweah_rbn_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_view_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
