name,figure,value
gse,bench_gather_elements_per_kcycle,4000
gse,bench_indexed_gather_elements_per_kcycle,4000
gse,bench_scatter_elements_per_kcycle,4000
gse,cell_area_um2,21976.6
gse,core_area_um2,46378.4
gse,die_area_um2,47369.8
gse,excepted_endpoints,1264
gse,exceptions,15
gse,hold_slack_ns,-0.115647
gse,max_delays_ns,0.833
gse,period_ns,0.909
gse,power_mw,77.2158
gse,setup_slack_ns,-0.296284
gse,synth_cells,136126
gse,timed_endpoints,192608
gse,wire_length_um,1.1695e+06
