name,figure,value
seginus_dma,bench_contended_failover_cycles,13
seginus_dma,bench_failover_cycles,11
seginus_dma,bench_idle_end_ns,2886
seginus_dma,bench_idle_start_ns,222
seginus_dma,bench_lines_per_kcycle,1000
seginus_dma,bench_workload_end_ns,6406
seginus_dma,bench_workload_start_ns,577
seginus_dma,cell_area_um2,15770.9
seginus_dma,core_area_um2,48488.4
seginus_dma,die_area_um2,50426
seginus_dma,excepted_endpoints,1676
seginus_dma,exceptions,12
seginus_dma,hold_slack_ns,0.0063
seginus_dma,max_delays_ns,10.888
seginus_dma,period_ns,0.888
seginus_dma,power_mw,160.074
seginus_dma,setup_slack_ns,0.022036
seginus_dma,synth_cells,69385
seginus_dma,timed_endpoints,115276
seginus_dma,wire_length_um,1.07292e+06
seginus_dma_eco,bench_contended_failover_cycles,13
seginus_dma_eco,bench_failover_cycles,11
seginus_dma_eco,bench_idle_end_ns,2886
seginus_dma_eco,bench_idle_start_ns,222
seginus_dma_eco,bench_lines_per_kcycle,1000
seginus_dma_eco,bench_workload_end_ns,6406
seginus_dma_eco,bench_workload_start_ns,577
seginus_dma_eco,cell_area_um2,15778.8
seginus_dma_eco,core_area_um2,48488.4
seginus_dma_eco,die_area_um2,50426
seginus_dma_eco,excepted_endpoints,1676
seginus_dma_eco,exceptions,12
seginus_dma_eco,hold_slack_ns,0.006952
seginus_dma_eco,max_delays_ns,10.888
seginus_dma_eco,period_ns,0.888
seginus_dma_eco,power_mw,160.83
seginus_dma_eco,setup_slack_ns,0.014012
seginus_dma_eco,synth_cells,69385
seginus_dma_eco,timed_endpoints,115276
seginus_dma_eco,wire_length_um,1.07339e+06
seginus_dma_w8,bench_contended_failover_cycles,18
seginus_dma_w8,bench_failover_cycles,11
seginus_dma_w8,bench_idle_end_ns,2931
seginus_dma_w8,bench_idle_start_ns,267
seginus_dma_w8,bench_lines_per_kcycle,1000
seginus_dma_w8,bench_workload_end_ns,6436
seginus_dma_w8,bench_workload_start_ns,623
seginus_dma_w8,cell_area_um2,22494.4
seginus_dma_w8,core_area_um2,58659.7
seginus_dma_w8,die_area_um2,60789.3
seginus_dma_w8,excepted_endpoints,3016
seginus_dma_w8,exceptions,12
seginus_dma_w8,hold_slack_ns,0.006839
seginus_dma_w8,max_delays_ns,10.888
seginus_dma_w8,period_ns,0.888
seginus_dma_w8,power_mw,165.261
seginus_dma_w8,setup_slack_ns,0.009112
seginus_dma_w8,synth_cells,105406
seginus_dma_w8,timed_endpoints,152296
seginus_dma_w8,wire_length_um,1.51408e+06
