name,figure,value
kittiwake_mfe,bench_cycles,1857
kittiwake_mfe,bench_idle_read_latency_cycles,9
kittiwake_mfe,bench_read_beats_per_kcycle,1000
kittiwake_mfe,bench_rmw_bank_cycles,2
kittiwake_mfe,bench_rmw_beats_per_kcycle,1000
kittiwake_mfe,cell_area_um2,446272
kittiwake_mfe,core_area_um2,8.07014e+06
kittiwake_mfe,die_area_um2,8.46085e+06
kittiwake_mfe,excepted_endpoints,2570
kittiwake_mfe,exceptions,19
kittiwake_mfe,hold_slack_ns,0.128021
kittiwake_mfe,max_delays_ns,8.695
kittiwake_mfe,period_ns,8.695
kittiwake_mfe,power_mw,88.2084
kittiwake_mfe,setup_slack_ns,0.662151
kittiwake_mfe,synth_cells,15680
kittiwake_mfe,timed_endpoints,31726
kittiwake_mfe,wire_length_um,2.81934e+06
mfe_bank,bench_cycles,1857
mfe_bank,bench_idle_read_latency_cycles,9
mfe_bank,bench_read_beats_per_kcycle,1000
mfe_bank,bench_rmw_bank_cycles,2
mfe_bank,bench_rmw_beats_per_kcycle,1000
mfe_bank,cell_area_um2,339155
mfe_bank,core_area_um2,1.61987e+06
mfe_bank,die_area_um2,1.62073e+06
mfe_bank,excepted_endpoints,0
mfe_bank,exceptions,8
mfe_bank,hold_slack_ns,0.067796
mfe_bank,period_ns,8.695
mfe_bank,power_mw,15.3276
mfe_bank,setup_slack_ns,0.696637
mfe_bank,synth_cells,9167
mfe_bank,timed_endpoints,23080
mfe_bank,wire_length_um,1.52822e+06
