name,figure,value
adare_tcf,bench_frame_cycles,28
adare_tcf,bench_load_end_ns,161403
adare_tcf,bench_load_start_ns,39239
adare_tcf,cell_area_um2,509520
adare_tcf,core_area_um2,9.77906e+06
adare_tcf,die_area_um2,9.8352e+06
adare_tcf,excepted_endpoints,9870
adare_tcf,exceptions,16
adare_tcf,hold_slack_ns,0.029307
adare_tcf,max_delays_ns,47.272
adare_tcf,multicycles,3
adare_tcf,period_ns,7.272
adare_tcf,power_mw,101.577
adare_tcf,setup_slack_ns,0.153475
adare_tcf,synth_cells,21921
adare_tcf,timed_endpoints,28002
adare_tcf,wire_length_um,3.32571e+06
tcf_partition,bench_adapt_pass_cycles,6144
tcf_partition,bench_frame_cycles,28
tcf_partition,bench_latency_max_cycles,7
tcf_partition,bench_latency_min_cycles,7
tcf_partition,cell_area_um2,835479
tcf_partition,core_area_um2,1.89365e+06
tcf_partition,die_area_um2,1.9183e+06
tcf_partition,excepted_endpoints,0
tcf_partition,exceptions,4
tcf_partition,hold_slack_ns,0.021032
tcf_partition,latency_spread_cycles,0
tcf_partition,period_ns,7.272
tcf_partition,power_mw,23.1535
tcf_partition,setup_slack_ns,0.072222
tcf_partition,synth_cells,41435
tcf_partition,timed_endpoints,42966
tcf_partition,wire_length_um,4.17563e+06
