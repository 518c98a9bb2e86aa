{
  "top": "sps_top",
  "files": [
    "rtl/sps_sram_1p256x64.v",
    "rtl/sps_sram_2p256x32.v",
    "rtl/sps_sram_1p512x64.v",
    "rtl/sps_clock_gate.v",
    "rtl/sps_sync.v",
    "rtl/sps_reset_sync.v",
    "rtl/sps_register_port.v",
    "rtl/sps_register_file.v",
    "rtl/sps_output_fifo.v",
    "rtl/sps_boxcar.v",
    "rtl/sps_cluster_table.v",
    "rtl/sps_cluster_window.v",
    "rtl/sps_clusterer.v",
    "rtl/sps_dsp.v",
    "rtl/sps_hit_extract.v",
    "rtl/sps_hit_list.v",
    "rtl/sps_ingress.v",
    "rtl/sps_label_map.v",
    "rtl/sps_normalizer.v",
    "rtl/sps_prefix_sum.v",
    "rtl/sps_run_pair.v",
    "rtl/sps_select_first.v",
    "rtl/sps_snr_divide.v",
    "rtl/sps_width_stats.v",
    "rtl/sps_top.v"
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
