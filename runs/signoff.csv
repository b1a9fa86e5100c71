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
