name,figure,value
dss_site,bench_capture_latency_cycles,5
dss_site,bench_site_samples_per_cycle,4
dss_site,bench_start_skew_cycles,0
dss_site,cell_area_um2,395448
dss_site,core_area_um2,1.13774e+06
dss_site,die_area_um2,1.4922e+06
dss_site,excepted_endpoints,1058
dss_site,exceptions,6
dss_site,hold_slack_ns,0.051902
dss_site,max_delays_ns,8
dss_site,period_ns,8
dss_site,power_mw,34.9803
dss_site,setup_slack_ns,0.40482
dss_site,synth_cells,21595
dss_site,timed_endpoints,12213
dss_site,wire_length_um,1.74515e+06
dss_top,bench_capture_latency_cycles,5
dss_top,bench_site_samples_per_cycle,4
dss_top,bench_start_skew_cycles,0
dss_top,cell_area_um2,183612
dss_top,core_area_um2,6.71301e+06
dss_top,die_area_um2,6.77992e+06
dss_top,excepted_endpoints,4020
dss_top,exceptions,15
dss_top,hold_slack_ns,0.038923
dss_top,max_delays_ns,9.8
dss_top,period_ns,8
dss_top,power_mw,151.571
dss_top,setup_slack_ns,0.244118
dss_top,synth_cells,6716
dss_top,timed_endpoints,13122
dss_top,wire_length_um,833474
