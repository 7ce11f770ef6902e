name,figure,value
banister_hist,bench_cycles,36761
banister_hist,bench_dense_end_ns,43130
banister_hist,bench_dense_start_ns,21940
banister_hist,bench_hits_per_kcycle,2099
banister_hist,bench_link_ceiling_hits_per_kcycle,2099
banister_hist,cell_area_um2,124758
banister_hist,core_area_um2,1.29857e+07
banister_hist,die_area_um2,1.90532e+07
banister_hist,excepted_endpoints,1270
banister_hist,exceptions,19
banister_hist,hold_slack_ns,0.079864
banister_hist,max_delays_ns,8.695
banister_hist,multicycles,1
banister_hist,period_ns,8.695
banister_hist,power_mw,67.0733
banister_hist,setup_slack_ns,0.095134
banister_hist,synth_cells,3455
banister_hist,timed_endpoints,4806
banister_hist,wire_length_um,1.39351e+06
hist_partition,bench_cycles,36761
hist_partition,bench_dense_end_ns,43130
hist_partition,bench_dense_start_ns,21940
hist_partition,bench_hits_per_kcycle,2099
hist_partition,bench_link_ceiling_hits_per_kcycle,2099
hist_partition,cell_area_um2,366099
hist_partition,core_area_um2,1.72811e+06
hist_partition,die_area_um2,1.76364e+06
hist_partition,excepted_endpoints,2870
hist_partition,exceptions,12
hist_partition,hold_slack_ns,0.015072
hist_partition,max_delays_ns,8.695
hist_partition,period_ns,8.695
hist_partition,power_mw,10.5064
hist_partition,setup_slack_ns,0.311117
hist_partition,synth_cells,19991
hist_partition,timed_endpoints,11742
hist_partition,wire_length_um,1.14677e+06
