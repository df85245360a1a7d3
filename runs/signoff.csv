name,figure,value
xsfe,bench_cycles,3990
xsfe,bench_fetch_latency_cycles,9
xsfe,bench_idle_end_ns,19740
xsfe,bench_idle_start_ns,395
xsfe,bench_lane_groups_per_cycle,0.858
xsfe,bench_workload_end_ns,24197
xsfe,bench_workload_start_ns,1119
xsfe,cell_area_um2,2.01135e+06
xsfe,core_area_um2,5.02006e+06
xsfe,die_area_um2,5.11733e+06
xsfe,excepted_endpoints,30346
xsfe,exceptions,10
xsfe,hold_slack_ns,0.10553
xsfe,max_delays_ns,6.45
xsfe,period_ns,6.45
xsfe,power_mw,153.638
xsfe,setup_slack_ns,0.071994
xsfe,synth_cells,96799
xsfe,timed_endpoints,109387
xsfe,wire_length_um,8.1102e+06
