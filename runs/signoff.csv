name,figure,value
svc,bench_points_per_kcycle,1000
svc,cell_area_um2,439981
svc,core_area_um2,3.48393e+06
svc,die_area_um2,3.50813e+06
svc,excepted_endpoints,496
svc,exceptions,10
svc,hold_slack_ns,0.100961
svc,max_delays_ns,11.111
svc,period_ns,11.111
svc,power_mw,110.436
svc,setup_slack_ns,0.931889
svc,synth_cells,35399
svc,timed_endpoints,27301
svc,wire_length_um,1.80771e+06
svc_reduced,bench_points_per_kcycle,1000
svc_reduced,cell_area_um2,435983
svc_reduced,core_area_um2,3.41441e+06
svc_reduced,die_area_um2,3.43834e+06
svc_reduced,excepted_endpoints,496
svc_reduced,exceptions,10
svc_reduced,free_utilisation_pct,47.7115
svc_reduced,hold_slack_ns,0.082044
svc_reduced,max_delays_ns,11.111
svc_reduced,period_ns,11.111
svc_reduced,power_mw,110.223
svc_reduced,setup_slack_ns,0.163738
svc_reduced,synth_cells,35399
svc_reduced,timed_endpoints,27301
svc_reduced,wire_length_um,1.90104e+06
