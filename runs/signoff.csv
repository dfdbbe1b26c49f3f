name,figure,value
dtt_sector,bench_decision_latency,50
dtt_sector,bench_pair_tests_per_crossing,330
dtt_sector,cell_area_um2,12748.4
dtt_sector,core_area_um2,24532.7
dtt_sector,die_area_um2,25924.9
dtt_sector,excepted_endpoints,2368
dtt_sector,exceptions,16
dtt_sector,hold_slack_ns,0.007301
dtt_sector,max_delays_ns,10.756
dtt_sector,period_ns,0.756
dtt_sector,power_mw,205.188
dtt_sector,setup_slack_ns,0.042967
dtt_sector,synth_cells,70405
dtt_sector,timed_endpoints,63642
dtt_sector,wire_length_um,546284
dtt_sector_compact,bench_decision_latency,51
dtt_sector_compact,bench_pair_tests_per_crossing,350
dtt_sector_compact,cell_area_um2,12177.2
dtt_sector_compact,core_area_um2,23583.9
dtt_sector_compact,die_area_um2,24949.5
dtt_sector_compact,excepted_endpoints,2376
dtt_sector_compact,exceptions,16
dtt_sector_compact,hold_slack_ns,0.00471
dtt_sector_compact,max_delays_ns,10.712
dtt_sector_compact,period_ns,0.712
dtt_sector_compact,power_mw,70.4266
dtt_sector_compact,setup_slack_ns,0.030767
dtt_sector_compact,synth_cells,66196
dtt_sector_compact,timed_endpoints,64604
dtt_sector_compact,wire_length_um,537778
dtt_sector_eco,bench_decision_latency,50
dtt_sector_eco,bench_pair_tests_per_crossing,340
dtt_sector_eco,cell_area_um2,12777.6
dtt_sector_eco,core_area_um2,24532.7
dtt_sector_eco,die_area_um2,25924.9
dtt_sector_eco,eco_touched_share,0.00647155
dtt_sector_eco,excepted_endpoints,2368
dtt_sector_eco,exceptions,16
dtt_sector_eco,hold_slack_ns,0.008188
dtt_sector_eco,max_delays_ns,10.734
dtt_sector_eco,period_ns,0.734
dtt_sector_eco,power_mw,210.326
dtt_sector_eco,setup_slack_ns,0.020547
dtt_sector_eco,synth_cells,70405
dtt_sector_eco,timed_endpoints,63642
dtt_sector_eco,wire_length_um,547121
dtt_sector_fast,bench_decision_latency,51
dtt_sector_fast,bench_pair_tests_per_crossing,350
dtt_sector_fast,cell_area_um2,12502.5
dtt_sector_fast,core_area_um2,24532.7
dtt_sector_fast,die_area_um2,25924.9
dtt_sector_fast,excepted_endpoints,2376
dtt_sector_fast,exceptions,16
dtt_sector_fast,hold_slack_ns,0.002974
dtt_sector_fast,max_delays_ns,10.712
dtt_sector_fast,period_ns,0.712
dtt_sector_fast,power_mw,70.1902
dtt_sector_fast,setup_slack_ns,0.003887
dtt_sector_fast,synth_cells,66196
dtt_sector_fast,timed_endpoints,64604
dtt_sector_fast,wire_length_um,516339
dtt_sector_lp,bench_decision_latency,50
dtt_sector_lp,bench_pair_tests_per_crossing,340
dtt_sector_lp,cell_area_um2,12663.2
dtt_sector_lp,core_area_um2,24532.7
dtt_sector_lp,die_area_um2,25924.9
dtt_sector_lp,excepted_endpoints,2376
dtt_sector_lp,exceptions,16
dtt_sector_lp,hold_slack_ns,0.00227
dtt_sector_lp,max_delays_ns,10.734
dtt_sector_lp,period_ns,0.734
dtt_sector_lp,power_mw,71.2308
dtt_sector_lp,setup_slack_ns,0.019435
dtt_sector_lp,synth_cells,66286
dtt_sector_lp,timed_endpoints,64532
dtt_sector_lp,wire_length_um,576343
dtt_sector_metal,bench_decision_latency,50
dtt_sector_metal,bench_pair_tests_per_crossing,340
dtt_sector_metal,cell_area_um2,12853.8
dtt_sector_metal,core_area_um2,24532.7
dtt_sector_metal,die_area_um2,25924.9
dtt_sector_metal,excepted_endpoints,2376
dtt_sector_metal,exceptions,16
dtt_sector_metal,hold_slack_ns,0.008285
dtt_sector_metal,max_delays_ns,10.734
dtt_sector_metal,metal_cells_changed,0
dtt_sector_metal,period_ns,0.734
dtt_sector_metal,power_mw,210.475
dtt_sector_metal,setup_slack_ns,0.011163
dtt_sector_metal,synth_cells,70402
dtt_sector_metal,timed_endpoints,63754
dtt_sector_metal,wire_length_um,556211
dtt_sector_spare,bench_decision_latency,50
dtt_sector_spare,bench_pair_tests_per_crossing,340
dtt_sector_spare,cell_area_um2,12853.8
dtt_sector_spare,core_area_um2,24532.7
dtt_sector_spare,die_area_um2,25924.9
dtt_sector_spare,excepted_endpoints,2376
dtt_sector_spare,exceptions,16
dtt_sector_spare,hold_slack_ns,0.00858
dtt_sector_spare,max_delays_ns,10.734
dtt_sector_spare,period_ns,0.734
dtt_sector_spare,power_mw,210.474
dtt_sector_spare,setup_slack_ns,0.020318
dtt_sector_spare,synth_cells,70553
dtt_sector_spare,timed_endpoints,63754
dtt_sector_spare,wire_length_um,556006
dtt_sector_veto,bench_decision_latency,50
dtt_sector_veto,bench_pair_tests_per_crossing,340
dtt_sector_veto,cell_area_um2,12791.5
dtt_sector_veto,core_area_um2,24532.7
dtt_sector_veto,die_area_um2,25924.9
dtt_sector_veto,eco_touched_share,0.00351586
dtt_sector_veto,excepted_endpoints,2376
dtt_sector_veto,exceptions,16
dtt_sector_veto,hold_slack_ns,0.008248
dtt_sector_veto,max_delays_ns,10.734
dtt_sector_veto,period_ns,0.734
dtt_sector_veto,power_mw,210.34
dtt_sector_veto,setup_slack_ns,0.020866
dtt_sector_veto,synth_cells,70553
dtt_sector_veto,timed_endpoints,63658
dtt_sector_veto,wire_length_um,554316
