name,figure,value
gse,bench_egress_1_beat_100_elements_per_kcycle,1998
gse,bench_egress_1_beat_20_elements_per_kcycle,2000
gse,bench_egress_2_beat_100_elements_per_kcycle,2910
gse,bench_egress_2_beat_20_elements_per_kcycle,2908
gse,bench_egress_4_beat_100_elements_per_kcycle,3492
gse,bench_egress_4_beat_20_elements_per_kcycle,3492
gse,bench_gather_elements_per_kcycle,4000
gse,bench_indexed_gather_elements_per_kcycle,4000
gse,bench_indexed_gather_open_scatter_elements_per_kcycle,4000
gse,bench_ring_heartbeat_gather_elements_per_kcycle,2078
gse,bench_ring_lapse_scatter_elements_per_kcycle,4000
gse,bench_ring_split_gather_elements_per_kcycle,2000
gse,bench_ring_split_scatter_elements_per_kcycle,2000
gse,bench_scatter_elements_per_kcycle,4000
gse,bench_skewed_heartbeat_gather_L52_elements_per_kcycle,2057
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
gse,cell_area_um2,21243.1
gse,core_area_um2,43784.3
gse,die_area_um2,44747.8
gse,excepted_endpoints,1264
gse,exceptions,15
gse,hold_slack_ns,0.005088
gse,max_delays_ns,0.833
gse,period_ns,0.909
gse,power_mw,79.3547
gse,setup_slack_ns,0.002401
gse,synth_cells,126630
gse,timed_endpoints,182908
gse,wire_length_um,1.07992e+06
