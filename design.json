{
  "top": "txp",
  "files": [
    "build/repair/src/rtl/txp_sync.sv",
    "build/repair/src/rtl/txp_reset_sync.sv",
    "build/repair/src/rtl/txp_clock_gate.sv",
    "build/repair/src/rtl/txp_sram_sp.sv",
    "build/repair/src/rtl/txp_sram_tp.sv",
    "build/repair/src/rtl/txp_link.sv",
    "build/repair/src/rtl/txp_config.sv",
    "build/repair/src/rtl/txp_scroll.sv",
    "build/repair/src/rtl/txp_classify.sv",
    "build/repair/src/rtl/txp_source.sv",
    "build/repair/src/rtl/txp_window.sv",
    "build/repair/src/rtl/txp_stats.sv",
    "build/repair/src/rtl/txp_blend.sv",
    "build/repair/src/rtl/txp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 7.212,
      "target_ns": 7.212
    },
    {
      "port": "me_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "me_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txp_tb",
    "files": [
      "build/repair/src/model/txp_model_pkg.sv",
      "build/repair/src/tb/txp_tb_scene_pkg.sv",
      "build/repair/src/tb/txp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/repair/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=logo +seed=2",
      "+test=ticker +seed=3",
      "+test=menu +seed=4",
      "+test=tall +seed=11",
      "+test=random +seed=23",
      "+test=backpressure +seed=6",
      "+test=config +seed=7",
      "+test=cadence +seed=8",
      "+test=reset_alone +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_min +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=osd +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/repair/src/model/txp_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/txp_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_clocks",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
