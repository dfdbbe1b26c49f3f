name,figure,value
dtt_sector,bench_decision_latency,50
dtt_sector,bench_pair_tests_per_crossing,330
dtt_sector,cell_area_um2,12688
dtt_sector,core_area_um2,24532.7
dtt_sector,die_area_um2,25924.9
dtt_sector,excepted_endpoints,2360
dtt_sector,exceptions,16
dtt_sector,hold_slack_ns,0.006762
dtt_sector,max_delays_ns,10.756
dtt_sector,period_ns,0.756
dtt_sector,power_mw,205.208
dtt_sector,setup_slack_ns,0.043363
dtt_sector,synth_cells,70080
dtt_sector,timed_endpoints,63622
dtt_sector,wire_length_um,571400
