name,figure,value
adare_tcf,cell_area_um2,550146
adare_tcf,core_area_um2,1.3416e+07
adare_tcf,die_area_um2,1.34976e+07
adare_tcf,hold_slack_ns,-0.206587
adare_tcf,period_ns,7.272
adare_tcf,setup_slack_ns,-0.690829
adare_tcf,wire_length_um,2.96278e+06
tcf_partition,bench_adapt_pass_cycles,6144
tcf_partition,bench_frame_cycles,28
tcf_partition,bench_latency_max_cycles,7
tcf_partition,bench_latency_min_cycles,7
tcf_partition,cell_area_um2,926396
tcf_partition,core_area_um2,2.02524e+06
tcf_partition,die_area_um2,2.05469e+06
tcf_partition,excepted_endpoints,0
tcf_partition,exceptions,4
tcf_partition,hold_slack_ns,-2.59856
tcf_partition,latency_spread_cycles,0
tcf_partition,period_ns,7.272
tcf_partition,power_mw,35.0648
tcf_partition,setup_slack_ns,-8.55697
tcf_partition,synth_cells,47106
tcf_partition,timed_endpoints,44024
tcf_partition,wire_length_um,5.83924e+06
