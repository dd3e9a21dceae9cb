name,figure,value
spd_engine,bench_cov_frame_cycles,512
spd_engine,bench_event_latency_cycles,12
spd_engine,bench_frame_cycles,256
spd_engine,bench_load_end_ns,8418
spd_engine,bench_load_start_ns,2603
spd_engine,cell_area_um2,15434.9
spd_engine,core_area_um2,46200.4
spd_engine,die_area_um2,47344.6
spd_engine,excepted_endpoints,0
spd_engine,exceptions,2
spd_engine,hold_slack_ns,0.002533
spd_engine,period_ns,0.909
spd_engine,power_mw,65.5045
spd_engine,setup_slack_ns,0.009934
spd_engine,synth_cells,113800
spd_engine,timed_endpoints,46370
spd_engine,wire_length_um,673031
