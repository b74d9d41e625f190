name,figure,value
sws_solver,bench_latency_cycles,170
sws_solver,bench_step_cycles,200
sws_solver,cell_area_um2,888147
sws_solver,core_area_um2,2.05393e+06
sws_solver,die_area_um2,2.09927e+06
sws_solver,excepted_endpoints,0
sws_solver,exceptions,3
sws_solver,hold_slack_ns,0.025762
sws_solver,latency_spread_cycles,0
sws_solver,period_ns,7.5
sws_solver,power_mw,39.3363
sws_solver,setup_slack_ns,-1.84368
sws_solver,synth_cells,48177
sws_solver,timed_endpoints,24756
sws_solver,wire_length_um,2.97709e+06
