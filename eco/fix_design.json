{
  "top": "sorong_pcl",
  "files": [
    "build/fix/src/rtl/pcl_pkg.sv",
    "build/fix/src/rtl/clock_gate.sv",
    "build/fix/src/rtl/sync_2ff.sv",
    "build/fix/src/rtl/reset_sync.sv",
    "build/fix/src/rtl/table_bank.sv",
    "build/fix/src/rtl/bitmap_ram.sv",
    "build/fix/src/rtl/lookup_lane.sv",
    "build/fix/src/rtl/cong_update.sv",
    "build/fix/src/rtl/host_config.sv",
    "build/fix/src/rtl/lane_decode.sv",
    "build/fix/src/rtl/header_context.sv",
    "build/fix/src/rtl/header_extract.sv",
    "build/fix/src/rtl/delay_line.sv",
    "build/fix/src/rtl/rewrite.sv",
    "build/fix/src/rtl/descriptor_out.sv",
    "build/fix/src/rtl/sorong_pcl.sv"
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
      "build/fix/src/tb/pcl_frames.sv",
      "build/fix/src/tb/pcl_model.sv",
      "build/fix/src/tb/sorong_pcl_tb.sv"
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
  "model": "build/fix/src/tb/pcl_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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
