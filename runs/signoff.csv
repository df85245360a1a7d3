name,figure,value
xsfe,bench_cycles,3928
xsfe,bench_fetch_latency_cycles,9
xsfe,bench_idle_end_ns,19740
xsfe,bench_idle_start_ns,395
xsfe,bench_input_words_per_cycle,0.919
xsfe,bench_lane_groups_per_cycle,0.873
xsfe,bench_workload_end_ns,23804
xsfe,bench_workload_start_ns,1106
xsfe,cell_area_um2,2.07539e+06
xsfe,core_area_um2,5.02006e+06
xsfe,die_area_um2,5.11733e+06
xsfe,excepted_endpoints,30364
xsfe,exceptions,10
xsfe,hold_slack_ns,0.109125
xsfe,max_delays_ns,6.45
xsfe,period_ns,6.45
xsfe,power_mw,155.148
xsfe,setup_slack_ns,0.085437
xsfe,synth_cells,97970
xsfe,timed_endpoints,109503
xsfe,wire_length_um,8.95954e+06
xsfe_b0,bench_cycles,3928
xsfe_b0,bench_fetch_latency_cycles,9
xsfe_b0,bench_idle_end_ns,19740
xsfe_b0,bench_idle_start_ns,395
xsfe_b0,bench_input_words_per_cycle,0.919
xsfe_b0,bench_lane_groups_per_cycle,0.873
xsfe_b0,bench_workload_end_ns,23804
xsfe_b0,bench_workload_start_ns,1106
xsfe_b0,cell_area_um2,2.07539e+06
xsfe_b0,core_area_um2,5.02006e+06
xsfe_b0,die_area_um2,5.11733e+06
xsfe_b0,excepted_endpoints,30372
xsfe_b0,exceptions,10
xsfe_b0,hold_slack_ns,0.109125
xsfe_b0,max_delays_ns,6.45
xsfe_b0,period_ns,6.45
xsfe_b0,power_mw,155.166
xsfe_b0,setup_slack_ns,0.08468
xsfe_b0,synth_cells,97784
xsfe_b0,timed_endpoints,109511
xsfe_b0,wire_length_um,8.96921e+06
