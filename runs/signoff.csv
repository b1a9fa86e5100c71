name,figure,value
hfc_bank,bench_cycles,43628
hfc_bank,bench_insert_interval_cycles,28.8
hfc_bank,bench_lookup_latency_cycles,11
hfc_bank,bench_lookup_rate_pct,100
hfc_bank,bench_occupancy_pct,90
hfc_bank,cell_area_um2,3679.07
hfc_bank,core_area_um2,16767.5
hfc_bank,die_area_um2,16835.4
hfc_bank,excepted_endpoints,0
hfc_bank,exceptions,2
hfc_bank,hold_slack_ns,0.012729
hfc_bank,period_ns,0.8888
hfc_bank,power_mw,19.3979
hfc_bank,setup_slack_ns,0.045947
hfc_bank,synth_cells,20067
hfc_bank,timed_endpoints,20034
hfc_bank,wire_length_um,230684
himachal_fc,bench_cycles,43628
himachal_fc,bench_insert_interval_cycles,28.8
himachal_fc,bench_lookup_latency_cycles,11
himachal_fc,bench_lookup_rate_pct,100
himachal_fc,bench_occupancy_pct,90
himachal_fc,cell_area_um2,9900.53
himachal_fc,core_area_um2,198740
himachal_fc,die_area_um2,198740
himachal_fc,excepted_endpoints,892
himachal_fc,exceptions,20
himachal_fc,hold_slack_ns,0.007749
himachal_fc,max_delays_ns,4.8888
himachal_fc,period_ns,0.8888
himachal_fc,power_mw,194.259
himachal_fc,setup_slack_ns,0.00429
himachal_fc,synth_cells,51882
himachal_fc,timed_endpoints,43616
himachal_fc,wire_length_um,1.42405e+06
himachal_fc_eco1,bench_cycles,43628
himachal_fc_eco1,bench_insert_interval_cycles,28.8
himachal_fc_eco1,bench_lookup_latency_cycles,11
himachal_fc_eco1,bench_lookup_rate_pct,100
himachal_fc_eco1,bench_occupancy_pct,90
himachal_fc_eco1,cell_area_um2,9901.6
himachal_fc_eco1,core_area_um2,198740
himachal_fc_eco1,die_area_um2,198740
himachal_fc_eco1,excepted_endpoints,892
himachal_fc_eco1,exceptions,20
himachal_fc_eco1,hold_slack_ns,0.008055
himachal_fc_eco1,max_delays_ns,4.8888
himachal_fc_eco1,period_ns,0.8888
himachal_fc_eco1,power_mw,194.264
himachal_fc_eco1,setup_slack_ns,0.004298
himachal_fc_eco1,synth_cells,51197
himachal_fc_eco1,timed_endpoints,43620
himachal_fc_eco1,wire_length_um,1.42445e+06
