name,figure,value
banister_hist,bench_cycles,36761
banister_hist,bench_dense_end_ns,43130
banister_hist,bench_dense_start_ns,21940
banister_hist,bench_hits_per_kcycle,2099
banister_hist,bench_link_ceiling_hits_per_kcycle,2099
banister_hist,cell_area_um2,121732
banister_hist,core_area_um2,1.29857e+07
banister_hist,die_area_um2,1.90532e+07
banister_hist,excepted_endpoints,1270
banister_hist,exceptions,19
banister_hist,hold_slack_ns,0.080276
banister_hist,max_delays_ns,8.695
banister_hist,multicycles,1
banister_hist,period_ns,8.695
banister_hist,power_mw,47.7572
banister_hist,setup_slack_ns,0.18379
banister_hist,synth_cells,3455
banister_hist,timed_endpoints,4806
banister_hist,wire_length_um,1.29529e+06
hist_partition,bench_cycles,36761
hist_partition,bench_dense_end_ns,43130
hist_partition,bench_dense_start_ns,21940
hist_partition,bench_hits_per_kcycle,2099
hist_partition,bench_link_ceiling_hits_per_kcycle,2099
hist_partition,cell_area_um2,354646
hist_partition,core_area_um2,1.72811e+06
hist_partition,die_area_um2,1.76364e+06
hist_partition,excepted_endpoints,2888
hist_partition,exceptions,12
hist_partition,hold_slack_ns,0.036982
hist_partition,max_delays_ns,8.695
hist_partition,period_ns,8.695
hist_partition,power_mw,5.69987
hist_partition,setup_slack_ns,0.059995
hist_partition,synth_cells,20229
hist_partition,timed_endpoints,11797
hist_partition,wire_length_um,1.15797e+06
