name,figure,value
slot_sync,bench_event_rate_meps,400
slot_sync,bench_extrinsic_to_phase_ns,126.3
slot_sync,bench_symbol_rate_msps,100.007
slot_sync,cell_area_um2,2.16699e+06
slot_sync,core_area_um2,6.42048e+06
slot_sync,die_area_um2,6.5331e+06
slot_sync,excepted_endpoints,37286
slot_sync,exceptions,67
slot_sync,hold_slack_ns,0.102962
slot_sync,max_delays_ns,104.009
slot_sync,period_ns,9.009
slot_sync,power_mw,125.798
slot_sync,setup_slack_ns,0.751372
slot_sync,synth_cells,106044
slot_sync,timed_endpoints,159376
slot_sync,wire_length_um,7.34602e+06
