{
  "top": "sorong_pcl",
  "files": [
    "build/g125/src/rtl/pcl_pkg.sv",
    "build/g125/src/rtl/clock_gate.sv",
    "build/g125/src/rtl/sync_2ff.sv",
    "build/g125/src/rtl/reset_sync.sv",
    "build/g125/src/rtl/table_bank.sv",
    "build/g125/src/rtl/bitmap_ram.sv",
    "build/g125/src/rtl/lookup_lane.sv",
    "build/g125/src/rtl/cong_update.sv",
    "build/g125/src/rtl/host_config.sv",
    "build/g125/src/rtl/lane_decode.sv",
    "build/g125/src/rtl/header_context.sv",
    "build/g125/src/rtl/header_extract.sv",
    "build/g125/src/rtl/delay_line.sv",
    "build/g125/src/rtl/rewrite.sv",
    "build/g125/src/rtl/descriptor_out.sv",
    "build/g125/src/rtl/sorong_pcl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "qm_clk",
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
      "port": "qm_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sorong_pcl_tb",
    "files": [
      "build/g125/src/tb/pcl_frames.sv",
      "build/g125/src/tb/pcl_model.sv",
      "build/g125/src/tb/sorong_pcl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=fcs",
      "+test=split",
      "+test=host",
      "+test=core_reset",
      "+test=qm_reset",
      "+test=collision",
      "+test=linerate",
      "+test=linerate +seed=2",
      "+test=formats +seed=3",
      "+test=fcs +seed=4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/g125/src/tb/pcl_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/eco_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
