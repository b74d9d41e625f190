name,figure,value
sws_solver,bench_latency_cycles,170
sws_solver,bench_step_cycles,200
sws_solver,cell_area_um2,939010
sws_solver,core_area_um2,2.12137e+06
sws_solver,die_area_um2,2.16744e+06
sws_solver,excepted_endpoints,0
sws_solver,exceptions,3
sws_solver,hold_slack_ns,0.050502
sws_solver,latency_spread_cycles,0
sws_solver,period_ns,7.5
sws_solver,power_mw,39.9704
sws_solver,setup_slack_ns,0.003582
sws_solver,synth_cells,53551
sws_solver,timed_endpoints,24766
sws_solver,wire_length_um,3.23828e+06
