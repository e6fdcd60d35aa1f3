name,figure,value
gse,bench_aligned_heartbeat_gather_L120_elements_per_kcycle,1342
gse,bench_aligned_heartbeat_gather_L52_elements_per_kcycle,2029
gse,bench_egress_1_beat_100_elements_per_kcycle,2000
gse,bench_egress_1_beat_20_elements_per_kcycle,2002
gse,bench_egress_2_beat_100_elements_per_kcycle,2910
gse,bench_egress_2_beat_20_elements_per_kcycle,2910
gse,bench_egress_4_beat_100_elements_per_kcycle,3492
gse,bench_egress_4_beat_20_elements_per_kcycle,3490
gse,bench_gather_elements_per_kcycle,4000
gse,bench_gather_four_contexts_12_beat_elements_per_kcycle,3998
gse,bench_gather_four_contexts_1_beat_elements_per_kcycle,2002
gse,bench_gather_four_contexts_4_beat_elements_per_kcycle,3492
gse,bench_gather_four_contexts_64_beat_elements_per_kcycle,4000
gse,bench_gather_two_contexts_12_beat_elements_per_kcycle,4000
gse,bench_gather_two_contexts_1_beat_elements_per_kcycle,2000
gse,bench_gather_two_contexts_4_beat_elements_per_kcycle,3490
gse,bench_gather_two_contexts_64_beat_elements_per_kcycle,4000
gse,bench_indexed_gather_elements_per_kcycle,4000
gse,bench_indexed_gather_open_scatter_elements_per_kcycle,4000
gse,bench_reset_split_byte0_gather_L100_64_elements_per_kcycle,2000
gse,bench_reset_split_byte0_gather_L120_64_elements_per_kcycle,2000
gse,bench_reset_split_byte0_scatter_L100_64_elements_per_kcycle,2000
gse,bench_reset_split_byte0_scatter_L120_64_elements_per_kcycle,2000
gse,bench_reset_split_byte16_gather_L120_64_elements_per_kcycle,2000
gse,bench_reset_split_byte16_scatter_L120_64_elements_per_kcycle,2000
gse,bench_reset_split_byte24_gather_L120_64_elements_per_kcycle,2000
gse,bench_reset_split_byte24_scatter_L120_64_elements_per_kcycle,2000
gse,bench_reset_split_byte8_gather_L120_64_elements_per_kcycle,2000
gse,bench_reset_split_byte8_scatter_L120_64_elements_per_kcycle,2000
gse,bench_ring_heartbeat_gather_elements_per_kcycle,1958
gse,bench_ring_lapse_scatter_elements_per_kcycle,4000
gse,bench_ring_split_gather_elements_per_kcycle,2000
gse,bench_ring_split_scatter_elements_per_kcycle,2000
gse,bench_scatter_elements_per_kcycle,4000
gse,bench_scatter_four_contexts_1_beat_elements_per_kcycle,4000
gse,bench_scatter_four_contexts_4_beat_elements_per_kcycle,4000
gse,bench_scatter_four_contexts_64_beat_elements_per_kcycle,4000
gse,bench_scatter_three_contexts_1_beat_elements_per_kcycle,4000
gse,bench_scatter_three_contexts_4_beat_elements_per_kcycle,4000
gse,bench_scatter_three_contexts_64_beat_elements_per_kcycle,4000
gse,bench_scatter_two_contexts_1_beat_elements_per_kcycle,4000
gse,bench_scatter_two_contexts_4_beat_elements_per_kcycle,4000
gse,bench_scatter_two_contexts_64_beat_elements_per_kcycle,4000
gse,bench_skewed_heartbeat_gather_L120_elements_per_kcycle,1696
gse,bench_skewed_heartbeat_gather_L52_elements_per_kcycle,2083
gse,bench_skewed_split_gather_L10_64_elements_per_kcycle,2000
gse,bench_skewed_split_gather_L120_32_elements_per_kcycle,2000
gse,bench_skewed_split_gather_L120_64_elements_per_kcycle,1998
gse,bench_skewed_split_gather_L40_64_elements_per_kcycle,2000
gse,bench_skewed_split_gather_L80_64_elements_per_kcycle,2000
gse,bench_skewed_split_scatter_L10_64_elements_per_kcycle,2000
gse,bench_skewed_split_scatter_L120_32_elements_per_kcycle,2000
gse,bench_skewed_split_scatter_L120_64_elements_per_kcycle,1998
gse,bench_skewed_split_scatter_L40_64_elements_per_kcycle,2000
gse,bench_skewed_split_scatter_L80_64_elements_per_kcycle,2000
gse,cell_area_um2,22739.7
gse,core_area_um2,43784.3
gse,die_area_um2,44747.8
gse,excepted_endpoints,1264
gse,exceptions,15
gse,hold_slack_ns,0.002682
gse,max_delays_ns,0.833
gse,period_ns,0.909
gse,power_mw,81.7188
gse,setup_slack_ns,0.003506
gse,synth_cells,134543
gse,timed_endpoints,198240
gse,wire_length_um,1.15575e+06
