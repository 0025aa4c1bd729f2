name,figure,value
adare_tcf,cell_area_um2,550146
adare_tcf,core_area_um2,1.3416e+07
adare_tcf,die_area_um2,1.34976e+07
adare_tcf,hold_slack_ns,-0.206587
adare_tcf,period_ns,7.272
adare_tcf,setup_slack_ns,-0.690829
adare_tcf,wire_length_um,2.96278e+06
