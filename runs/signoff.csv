name,figure,value
bcp_engine,bench_peak_visits_per_kcycle,4000
bcp_engine,bench_relink_fence_cycles,14
bcp_engine,bench_watch_visits_per_kcycle,475
bcp_engine,bench_watch_visits_per_kcycle_5sat,477
bcp_engine,cell_area_um2,17496.3
bcp_engine,core_area_um2,44149.6
bcp_engine,die_area_um2,46010.3
bcp_engine,excepted_endpoints,158
bcp_engine,exceptions,12
bcp_engine,hold_slack_ns,0.010137
bcp_engine,max_delays_ns,1.1765
bcp_engine,period_ns,1.1765
bcp_engine,power_mw,53.8175
bcp_engine,setup_slack_ns,0.173597
bcp_engine,synth_cells,118686
bcp_engine,timed_endpoints,120797
bcp_engine,wire_length_um,1.05728e+06
bcp_engine_950,bench_peak_visits_per_kcycle,4000
bcp_engine_950,bench_relink_fence_cycles,14
bcp_engine_950,bench_watch_visits_per_kcycle,475
bcp_engine_950,bench_watch_visits_per_kcycle_5sat,477
bcp_engine_950,cell_area_um2,17496.3
bcp_engine_950,core_area_um2,44149.6
bcp_engine_950,die_area_um2,46010.3
bcp_engine_950,excepted_endpoints,158
bcp_engine_950,exceptions,12
bcp_engine_950,hold_slack_ns,0.010137
bcp_engine_950,max_delays_ns,1.0526
bcp_engine_950,period_ns,1.0526
bcp_engine_950,power_mw,55.2648
bcp_engine_950,setup_slack_ns,0.049697
bcp_engine_950,synth_cells,118686
bcp_engine_950,timed_endpoints,120797
bcp_engine_950,wire_length_um,1.05728e+06
bcp_engine_compact,bench_peak_visits_per_kcycle,4000
bcp_engine_compact,bench_relink_fence_cycles,14
bcp_engine_compact,bench_watch_visits_per_kcycle,475
bcp_engine_compact,bench_watch_visits_per_kcycle_5sat,477
bcp_engine_compact,cell_area_um2,17585.9
bcp_engine_compact,core_area_um2,37798.8
bcp_engine_compact,die_area_um2,39521.4
bcp_engine_compact,excepted_endpoints,150
bcp_engine_compact,exceptions,12
bcp_engine_compact,hold_slack_ns,0.012972
bcp_engine_compact,max_delays_ns,1.1765
bcp_engine_compact,period_ns,1.1765
bcp_engine_compact,power_mw,53.7517
bcp_engine_compact,setup_slack_ns,0.06471
bcp_engine_compact,synth_cells,120223
bcp_engine_compact,timed_endpoints,120797
bcp_engine_compact,wire_length_um,1.00364e+06
bcp_engine_eco1,bench_peak_visits_per_kcycle,4000
bcp_engine_eco1,bench_relink_fence_cycles,14
bcp_engine_eco1,bench_watch_visits_per_kcycle,475
bcp_engine_eco1,bench_watch_visits_per_kcycle_5sat,477
bcp_engine_eco1,cell_area_um2,17474.5
bcp_engine_eco1,core_area_um2,44149.6
bcp_engine_eco1,die_area_um2,46010.3
bcp_engine_eco1,excepted_endpoints,158
bcp_engine_eco1,exceptions,12
bcp_engine_eco1,hold_slack_ns,0.013784
bcp_engine_eco1,max_delays_ns,1.1765
bcp_engine_eco1,period_ns,1.1765
bcp_engine_eco1,power_mw,54.0784
bcp_engine_eco1,setup_slack_ns,0.042361
bcp_engine_eco1,synth_cells,118676
bcp_engine_eco1,timed_endpoints,120197
bcp_engine_eco1,wire_length_um,1.07403e+06
bcp_engine_handback_sram,bench_peak_visits_per_kcycle,4000
bcp_engine_handback_sram,bench_relink_fence_cycles,14
bcp_engine_handback_sram,bench_watch_visits_per_kcycle,475
bcp_engine_handback_sram,bench_watch_visits_per_kcycle_5sat,477
bcp_engine_handback_sram,cell_area_um2,15693.1
bcp_engine_handback_sram,core_area_um2,35561.2
bcp_engine_handback_sram,die_area_um2,37231.5
bcp_engine_handback_sram,excepted_endpoints,162
bcp_engine_handback_sram,exceptions,12
bcp_engine_handback_sram,hold_slack_ns,0.013794
bcp_engine_handback_sram,max_delays_ns,1.1765
bcp_engine_handback_sram,period_ns,1.1765
bcp_engine_handback_sram,power_mw,69.8465
bcp_engine_handback_sram,setup_slack_ns,0.055719
bcp_engine_handback_sram,synth_cells,114188
bcp_engine_handback_sram,timed_endpoints,99197
bcp_engine_handback_sram,wire_length_um,1.00868e+06
