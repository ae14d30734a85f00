name,figure,value
slot_sync,bench_event_rate_meps,400
slot_sync,bench_extrinsic_to_phase_ns,143.7
slot_sync,bench_symbol_rate_msps,99.995
slot_sync,cell_area_um2,2.28743e+06
slot_sync,core_area_um2,6.42048e+06
slot_sync,die_area_um2,6.5331e+06
slot_sync,excepted_endpoints,41860
slot_sync,exceptions,68
slot_sync,hold_slack_ns,0.109353
slot_sync,max_delays_ns,104.009
slot_sync,multicycles,3
slot_sync,period_ns,9.009
slot_sync,power_mw,128.856
slot_sync,setup_slack_ns,1.27679
slot_sync,synth_cells,110965
slot_sync,timed_endpoints,183424
slot_sync,wire_length_um,7.78272e+06
slot_sync_125,bench_event_rate_meps,400
slot_sync_125,bench_extrinsic_to_phase_ns,122.5
slot_sync_125,bench_symbol_rate_msps,111.113
slot_sync_125,cell_area_um2,2.28743e+06
slot_sync_125,core_area_um2,6.42048e+06
slot_sync_125,die_area_um2,6.5331e+06
slot_sync_125,excepted_endpoints,41860
slot_sync_125,exceptions,68
slot_sync_125,hold_slack_ns,0.109353
slot_sync_125,max_delays_ns,103
slot_sync_125,multicycles,3
slot_sync_125,period_ns,8
slot_sync_125,power_mw,145.108
slot_sync_125,setup_slack_ns,0.77813
slot_sync_125,synth_cells,110965
slot_sync_125,timed_endpoints,183424
slot_sync_125,wire_length_um,7.78272e+06
slot_sync_125_eco,bench_event_rate_meps,400
slot_sync_125_eco,bench_extrinsic_to_phase_ns,126.5
slot_sync_125_eco,bench_symbol_rate_msps,111.113
slot_sync_125_eco,cell_area_um2,2.26136e+06
slot_sync_125_eco,core_area_um2,6.42048e+06
slot_sync_125_eco,die_area_um2,6.5331e+06
slot_sync_125_eco,excepted_endpoints,41474
slot_sync_125_eco,exceptions,68
slot_sync_125_eco,hold_slack_ns,0.112257
slot_sync_125_eco,max_delays_ns,103
slot_sync_125_eco,multicycles,3
slot_sync_125_eco,period_ns,8
slot_sync_125_eco,power_mw,143.655
slot_sync_125_eco,setup_slack_ns,0.580879
slot_sync_125_eco,synth_cells,109349
slot_sync_125_eco,timed_endpoints,181929
slot_sync_125_eco,wire_length_um,7.76955e+06
slot_sync_eco,bench_event_rate_meps,400
slot_sync_eco,bench_extrinsic_to_phase_ns,143.9
slot_sync_eco,bench_symbol_rate_msps,100.007
slot_sync_eco,cell_area_um2,2.26136e+06
slot_sync_eco,core_area_um2,6.42048e+06
slot_sync_eco,die_area_um2,6.5331e+06
slot_sync_eco,excepted_endpoints,41474
slot_sync_eco,exceptions,68
slot_sync_eco,hold_slack_ns,0.112257
slot_sync_eco,max_delays_ns,104.009
slot_sync_eco,multicycles,3
slot_sync_eco,period_ns,9.009
slot_sync_eco,power_mw,127.456
slot_sync_eco,setup_slack_ns,1.05511
slot_sync_eco,synth_cells,109349
slot_sync_eco,timed_endpoints,181929
slot_sync_eco,wire_length_um,7.76955e+06
