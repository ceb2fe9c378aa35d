name,figure,value
dss_site,bench_capture_latency_cycles,5
dss_site,bench_site_samples_per_cycle,4
dss_site,bench_start_skew_cycles,0
dss_site,cell_area_um2,419466
dss_site,core_area_um2,1.13774e+06
dss_site,die_area_um2,1.4922e+06
dss_site,excepted_endpoints,1090
dss_site,exceptions,6
dss_site,hold_slack_ns,0.071686
dss_site,max_delays_ns,8
dss_site,period_ns,8
dss_site,power_mw,22.9702
dss_site,setup_slack_ns,0.448725
dss_site,synth_cells,22615
dss_site,timed_endpoints,12595
dss_site,wire_length_um,1.98126e+06
dss_site_eco2,bench_capture_latency_cycles,5
dss_site_eco2,bench_site_samples_per_cycle,4
dss_site_eco2,bench_start_skew_cycles,0
dss_site_eco2,cell_area_um2,404087
dss_site_eco2,core_area_um2,1.13774e+06
dss_site_eco2,die_area_um2,1.4922e+06
dss_site_eco2,excepted_endpoints,1076
dss_site_eco2,exceptions,6
dss_site_eco2,hold_slack_ns,0.060766
dss_site_eco2,max_delays_ns,8
dss_site_eco2,period_ns,8
dss_site_eco2,power_mw,22.839
dss_site_eco2,setup_slack_ns,0.373451
dss_site_eco2,synth_cells,21816
dss_site_eco2,timed_endpoints,12273
dss_site_eco2,wire_length_um,1.94882e+06
dss_top,bench_capture_latency_cycles,5
dss_top,bench_site_samples_per_cycle,4
dss_top,bench_start_skew_cycles,0
dss_top,cell_area_um2,191485
dss_top,core_area_um2,6.71301e+06
dss_top,die_area_um2,6.77992e+06
dss_top,excepted_endpoints,3918
dss_top,exceptions,15
dss_top,hold_slack_ns,0.08967
dss_top,max_delays_ns,9.8
dss_top,period_ns,8
dss_top,power_mw,100.205
dss_top,setup_slack_ns,0.769652
dss_top,synth_cells,6870
dss_top,timed_endpoints,13064
dss_top,wire_length_um,947225
dss_top_eco1,bench_capture_latency_cycles,5
dss_top_eco1,bench_site_samples_per_cycle,4
dss_top_eco1,bench_start_skew_cycles,0
dss_top_eco1,cell_area_um2,185773
dss_top_eco1,core_area_um2,6.71301e+06
dss_top_eco1,die_area_um2,6.77992e+06
dss_top_eco1,excepted_endpoints,4022
dss_top_eco1,exceptions,15
dss_top_eco1,hold_slack_ns,0.029175
dss_top_eco1,max_delays_ns,9.8
dss_top_eco1,period_ns,8
dss_top_eco1,power_mw,152.124
dss_top_eco1,setup_slack_ns,0.546453
dss_top_eco1,synth_cells,6707
dss_top_eco1,timed_endpoints,13128
dss_top_eco1,wire_length_um,863407
dss_top_eco2,bench_capture_latency_cycles,5
dss_top_eco2,bench_site_samples_per_cycle,4
dss_top_eco2,bench_start_skew_cycles,0
dss_top_eco2,cell_area_um2,188277
dss_top_eco2,core_area_um2,6.71301e+06
dss_top_eco2,die_area_um2,6.77992e+06
dss_top_eco2,excepted_endpoints,4062
dss_top_eco2,exceptions,15
dss_top_eco2,hold_slack_ns,0.026865
dss_top_eco2,max_delays_ns,9.8
dss_top_eco2,period_ns,8
dss_top_eco2,power_mw,99.6036
dss_top_eco2,setup_slack_ns,0.804235
dss_top_eco2,synth_cells,6769
dss_top_eco2,timed_endpoints,13168
dss_top_eco2,wire_length_um,918924
