{
  "top": "baize_sgw",
  "files": [
    "rtl/sgw_sync.v",
    "rtl/sgw_reset_sync.v",
    "rtl/sgw_clock_gate.v",
    "rtl/sgw_sram_512x64.v",
    "rtl/sgw_metal_revision.v",
    "rtl/sgw_ingress.v",
    "rtl/sgw_route.v",
    "rtl/sgw_dispatch.v",
    "rtl/sgw_extract.v",
    "rtl/sgw_insert.v",
    "rtl/sgw_lane.v",
    "rtl/sgw_image_bank.v",
    "rtl/sgw_image_xbar.v",
    "rtl/sgw_egress.v",
    "rtl/sgw_regs.v",
    "rtl/sgw_cdc.v",
    "rtl/sgw_ahb.v",
    "rtl/baize_sgw.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "baize_sgw_tb",
    "files": [
      "tb/baize_sgw_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=workload",
      "+test=ahb",
      "+test=tables",
      "+test=resets",
      "+test=sweep",
      "+test=banks",
      "+test=idle",
      "+test=core_status"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/sgw_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_ops_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
