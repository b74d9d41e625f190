name,figure,value
sws_solver,bench_latency_cycles,148
sws_solver,bench_step_cycles,200
sws_solver,cell_area_um2,893768
sws_solver,core_area_um2,2.16291e+06
sws_solver,die_area_um2,2.20943e+06
sws_solver,excepted_endpoints,0
sws_solver,exceptions,3
sws_solver,hold_slack_ns,-0.007705
sws_solver,latency_spread_cycles,0
sws_solver,period_ns,7.5
sws_solver,power_mw,36.7222
sws_solver,setup_slack_ns,-2.61473
sws_solver,synth_cells,53814
sws_solver,timed_endpoints,25934
sws_solver,wire_length_um,3.21929e+06
