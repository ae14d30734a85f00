name,figure,value
slot_sync,bench_event_rate_meps,400
slot_sync,bench_extrinsic_to_phase_ns,126.3
slot_sync,bench_symbol_rate_msps,100.007
slot_sync,cell_area_um2,2.21051e+06
slot_sync,core_area_um2,6.42048e+06
slot_sync,die_area_um2,6.5331e+06
slot_sync,excepted_endpoints,37558
slot_sync,exceptions,66
slot_sync,hold_slack_ns,0.099857
slot_sync,max_delays_ns,104.009
slot_sync,period_ns,9.009
slot_sync,power_mw,126.846
slot_sync,setup_slack_ns,0.737464
slot_sync,synth_cells,106639
slot_sync,timed_endpoints,179542
slot_sync,wire_length_um,7.54924e+06
