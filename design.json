{
  "top": "sorong_pcl",
  "files": [
    "rtl/pcl_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/table_bank.sv",
    "rtl/bitmap_ram.sv",
    "rtl/lookup_lane.sv",
    "rtl/cong_update.sv",
    "rtl/host_config.sv",
    "rtl/lane_decode.sv",
    "rtl/header_context.sv",
    "rtl/header_extract.sv",
    "rtl/delay_line.sv",
    "rtl/rewrite.sv",
    "rtl/descriptor_out.sv",
    "rtl/sorong_pcl.sv"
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
      "tb/pcl_frames.sv",
      "tb/pcl_model.sv",
      "tb/sorong_pcl_tb.sv"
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
  "model": "tb/pcl_model.sv",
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
