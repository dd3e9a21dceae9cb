name,figure,value
spd_engine,bench_cov_frame_cycles,512
spd_engine,bench_event_latency_cycles,12
spd_engine,bench_frame_cycles,256
spd_engine,bench_load_end_ns,8418
spd_engine,bench_load_start_ns,2603
spd_engine,cell_area_um2,15512.6
spd_engine,core_area_um2,46200.4
spd_engine,die_area_um2,47344.6
spd_engine,excepted_endpoints,0
spd_engine,exceptions,1
spd_engine,hold_slack_ns,0.010858
spd_engine,period_ns,0.909
spd_engine,power_mw,65.4647
spd_engine,setup_slack_ns,0.000425
spd_engine,synth_cells,113393
spd_engine,timed_endpoints,57264
spd_engine,wire_length_um,678955
