{
  "top": "sps_top",
  "files": [
    "build/sps_reva/rtl/sps_sram_1p256x64.v",
    "build/sps_reva/rtl/sps_sram_2p256x32.v",
    "build/sps_reva/rtl/sps_sram_1p512x64.v",
    "build/sps_reva/rtl/sps_clock_gate.v",
    "build/sps_reva/rtl/sps_sync.v",
    "build/sps_reva/rtl/sps_reset_sync.v",
    "build/sps_reva/rtl/sps_register_port.v",
    "build/sps_reva/rtl/sps_register_file.v",
    "build/sps_reva/rtl/sps_output_fifo.v",
    "build/sps_reva/rtl/sps_boxcar.v",
    "build/sps_reva/rtl/sps_cluster_table.v",
    "build/sps_reva/rtl/sps_cluster_window.v",
    "build/sps_reva/rtl/sps_clusterer.v",
    "build/sps_reva/rtl/sps_dsp.v",
    "build/sps_reva/rtl/sps_hit_extract.v",
    "build/sps_reva/rtl/sps_hit_list.v",
    "build/sps_reva/rtl/sps_ingress.v",
    "build/sps_reva/rtl/sps_label_map.v",
    "build/sps_reva/rtl/sps_normalizer.v",
    "build/sps_reva/rtl/sps_prefix_sum.v",
    "build/sps_reva/rtl/sps_run_pair.v",
    "build/sps_reva/rtl/sps_select_first.v",
    "build/sps_reva/rtl/sps_snr_divide.v",
    "build/sps_reva/rtl/sps_width_stats.v",
    "build/sps_reva/rtl/sps_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sps_tb",
    "files": [
      "tb/sps_port_checker.sv",
      "tb/sps_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=registers",
      "+test=resets",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+case=workload",
      "+case=workload +gaps=1 +seed=3",
      "+case=directed,stored,index",
      "+case=directed,stored,index +gaps=1 +seed=5",
      "+case=limits,output,settings,init",
      "+case=limits,output,pairs +gaps=1 +seed=9",
      "+case=resets,pairs",
      "+case=sweeps,drift",
      "+case=sweeps,drift +gaps=1 +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sps_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sps.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
