name,figure,value
adare_tcf,bench_frame_cycles,28
adare_tcf,bench_load_end_ns,154509
adare_tcf,bench_load_start_ns,32339
adare_tcf,cell_area_um2,543950
adare_tcf,core_area_um2,1.3416e+07
adare_tcf,die_area_um2,1.34976e+07
adare_tcf,excepted_endpoints,9816
adare_tcf,exceptions,16
adare_tcf,hold_slack_ns,-1.41504
adare_tcf,max_delays_ns,47.272
adare_tcf,multicycles,3
adare_tcf,period_ns,7.272
adare_tcf,power_mw,156.986
adare_tcf,setup_slack_ns,-1.47264
adare_tcf,synth_cells,21789
adare_tcf,timed_endpoints,27638
adare_tcf,wire_length_um,2.96159e+06
tcf_partition,bench_adapt_pass_cycles,6144
tcf_partition,bench_frame_cycles,28
tcf_partition,bench_latency_max_cycles,7
tcf_partition,bench_latency_min_cycles,7
tcf_partition,cell_area_um2,830206
tcf_partition,core_area_um2,1.89365e+06
tcf_partition,die_area_um2,1.9183e+06
tcf_partition,excepted_endpoints,0
tcf_partition,exceptions,4
tcf_partition,hold_slack_ns,0.025963
tcf_partition,latency_spread_cycles,0
tcf_partition,period_ns,7.272
tcf_partition,power_mw,24.1569
tcf_partition,setup_slack_ns,0.215567
tcf_partition,synth_cells,41586
tcf_partition,timed_endpoints,43102
tcf_partition,wire_length_um,4.4085e+06
