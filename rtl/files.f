rtl/sps_sram_1p256x64.v
rtl/sps_sram_2p256x32.v
rtl/sps_sram_1p512x64.v
rtl/sps_clock_gate.v
rtl/sps_sync.v
rtl/sps_reset_sync.v
rtl/sps_register_port.v
rtl/sps_register_file.v
rtl/sps_output_fifo.v
rtl/sps_boxcar.v
rtl/sps_cluster_table.v
rtl/sps_cluster_window.v
rtl/sps_clusterer.v
rtl/sps_dsp.v
rtl/sps_hit_extract.v
rtl/sps_hit_list.v
rtl/sps_ingress.v
rtl/sps_label_map.v
rtl/sps_normalizer.v
rtl/sps_prefix_sum.v
rtl/sps_run_pair.v
rtl/sps_select_first.v
rtl/sps_snr_divide.v
rtl/sps_width_stats.v
rtl/sps_top.v
