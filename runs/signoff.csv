name,figure,value
bcp_engine,bench_relink_fence_cycles,15
bcp_engine,bench_watch_visits_per_kcycle,308
bcp_engine,cell_area_um2,13882.9
bcp_engine,core_area_um2,44149.6
bcp_engine,die_area_um2,46010.3
bcp_engine,excepted_endpoints,194
bcp_engine,exceptions,12
bcp_engine,hold_slack_ns,0.012845
bcp_engine,max_delays_ns,1.1765
bcp_engine,period_ns,1.1765
bcp_engine,power_mw,83.3072
bcp_engine,setup_slack_ns,0.050215
bcp_engine,synth_cells,103494
bcp_engine,timed_endpoints,87747
bcp_engine,wire_length_um,814679
