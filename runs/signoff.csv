name,figure,value
svc,bench_points_per_kcycle,1000
svc,cell_area_um2,441790
svc,core_area_um2,3.48393e+06
svc,die_area_um2,3.50813e+06
svc,excepted_endpoints,496
svc,exceptions,10
svc,hold_slack_ns,0.109551
svc,max_delays_ns,11.111
svc,period_ns,11.111
svc,power_mw,110.737
svc,setup_slack_ns,0.116334
svc,synth_cells,37318
svc,timed_endpoints,27309
svc,wire_length_um,1.86812e+06
svc_eco,bench_points_per_kcycle,1000
svc_eco,cell_area_um2,442215
svc_eco,core_area_um2,3.48393e+06
svc_eco,die_area_um2,3.50813e+06
svc_eco,excepted_endpoints,496
svc_eco,exceptions,10
svc_eco,hold_slack_ns,0.109551
svc_eco,max_delays_ns,11.111
svc_eco,period_ns,11.111
svc_eco,power_mw,110.765
svc_eco,setup_slack_ns,0.092621
svc_eco,synth_cells,37045
svc_eco,timed_endpoints,27309
svc_eco,wire_length_um,1.8755e+06
svc_fast,bench_points_per_kcycle,1000
svc_fast,cell_area_um2,435000
svc_fast,core_area_um2,3.48393e+06
svc_fast,die_area_um2,3.50813e+06
svc_fast,excepted_endpoints,496
svc_fast,exceptions,10
svc_fast,hold_slack_ns,0.083858
svc_fast,max_delays_ns,10
svc_fast,period_ns,10
svc_fast,power_mw,121.598
svc_fast,setup_slack_ns,0.054345
svc_fast,synth_cells,37926
svc_fast,timed_endpoints,27309
svc_fast,wire_length_um,1.89446e+06
svc_metal,bench_points_per_kcycle,1000
svc_metal,cell_area_um2,446383
svc_metal,core_area_um2,3.48393e+06
svc_metal,die_area_um2,3.50813e+06
svc_metal,excepted_endpoints,496
svc_metal,exceptions,10
svc_metal,hold_slack_ns,0.111624
svc_metal,max_delays_ns,11.111
svc_metal,period_ns,11.111
svc_metal,power_mw,110.781
svc_metal,setup_slack_ns,0.096443
svc_metal,synth_cells,37829
svc_metal,timed_endpoints,27309
svc_metal,wire_length_um,1.88164e+06
svc_reduced,bench_points_per_kcycle,1000
svc_reduced,cell_area_um2,436698
svc_reduced,core_area_um2,3.41441e+06
svc_reduced,die_area_um2,3.43834e+06
svc_reduced,excepted_endpoints,496
svc_reduced,exceptions,10
svc_reduced,free_utilisation_pct,47.7897
svc_reduced,hold_slack_ns,0.134867
svc_reduced,max_delays_ns,11.111
svc_reduced,period_ns,11.111
svc_reduced,power_mw,109.591
svc_reduced,setup_slack_ns,0.161422
svc_reduced,synth_cells,37318
svc_reduced,timed_endpoints,27309
svc_reduced,wire_length_um,1.91218e+06
svc_reduced_eco,bench_points_per_kcycle,1000
svc_reduced_eco,cell_area_um2,437192
svc_reduced_eco,core_area_um2,3.41441e+06
svc_reduced_eco,die_area_um2,3.43834e+06
svc_reduced_eco,excepted_endpoints,496
svc_reduced_eco,exceptions,10
svc_reduced_eco,free_utilisation_pct,47.8438
svc_reduced_eco,hold_slack_ns,0.133599
svc_reduced_eco,max_delays_ns,11.111
svc_reduced_eco,period_ns,11.111
svc_reduced_eco,power_mw,109.645
svc_reduced_eco,setup_slack_ns,0.11271
svc_reduced_eco,synth_cells,37045
svc_reduced_eco,timed_endpoints,27309
svc_reduced_eco,wire_length_um,1.924e+06
svc_reduced_fast,bench_points_per_kcycle,1000
svc_reduced_fast,cell_area_um2,436506
svc_reduced_fast,core_area_um2,3.41441e+06
svc_reduced_fast,die_area_um2,3.43834e+06
svc_reduced_fast,excepted_endpoints,496
svc_reduced_fast,exceptions,10
svc_reduced_fast,free_utilisation_pct,47.4273
svc_reduced_fast,hold_slack_ns,0.120442
svc_reduced_fast,max_delays_ns,10
svc_reduced_fast,period_ns,10
svc_reduced_fast,power_mw,121.865
svc_reduced_fast,setup_slack_ns,0.121838
svc_reduced_fast,synth_cells,37926
svc_reduced_fast,timed_endpoints,27309
svc_reduced_fast,wire_length_um,1.95383e+06
svc_reduced_metal,bench_points_per_kcycle,1000
svc_reduced_metal,cell_area_um2,440312
svc_reduced_metal,core_area_um2,3.41441e+06
svc_reduced_metal,die_area_um2,3.43834e+06
svc_reduced_metal,excepted_endpoints,496
svc_reduced_metal,exceptions,10
svc_reduced_metal,free_utilisation_pct,47.8438
svc_reduced_metal,hold_slack_ns,0.133655
svc_reduced_metal,max_delays_ns,11.111
svc_reduced_metal,period_ns,11.111
svc_reduced_metal,power_mw,109.657
svc_reduced_metal,setup_slack_ns,0.104585
svc_reduced_metal,synth_cells,37829
svc_reduced_metal,timed_endpoints,27309
svc_reduced_metal,wire_length_um,1.92895e+06
svc_reduced_spare,bench_points_per_kcycle,1000
svc_reduced_spare,cell_area_um2,440312
svc_reduced_spare,core_area_um2,3.41441e+06
svc_reduced_spare,die_area_um2,3.43834e+06
svc_reduced_spare,excepted_endpoints,496
svc_reduced_spare,exceptions,10
svc_reduced_spare,free_utilisation_pct,47.8438
svc_reduced_spare,hold_slack_ns,0.133859
svc_reduced_spare,max_delays_ns,11.111
svc_reduced_spare,period_ns,11.111
svc_reduced_spare,power_mw,109.654
svc_reduced_spare,setup_slack_ns,0.104001
svc_reduced_spare,synth_cells,37045
svc_reduced_spare,timed_endpoints,27309
svc_reduced_spare,wire_length_um,1.92696e+06
svc_southwest,bench_points_per_kcycle,1000
svc_southwest,cell_area_um2,431411
svc_southwest,core_area_um2,3.48393e+06
svc_southwest,die_area_um2,3.50813e+06
svc_southwest,excepted_endpoints,496
svc_southwest,exceptions,10
svc_southwest,hold_slack_ns,0.109968
svc_southwest,max_delays_ns,11.111
svc_southwest,period_ns,11.111
svc_southwest,power_mw,110.302
svc_southwest,setup_slack_ns,0.032239
svc_southwest,synth_cells,37829
svc_southwest,timed_endpoints,27309
svc_southwest,wire_length_um,1.7672e+06
svc_spare,bench_points_per_kcycle,1000
svc_spare,cell_area_um2,446383
svc_spare,core_area_um2,3.48393e+06
svc_spare,die_area_um2,3.50813e+06
svc_spare,excepted_endpoints,496
svc_spare,exceptions,10
svc_spare,hold_slack_ns,0.111624
svc_spare,max_delays_ns,11.111
svc_spare,period_ns,11.111
svc_spare,power_mw,110.777
svc_spare,setup_slack_ns,0.097386
svc_spare,synth_cells,37045
svc_spare,timed_endpoints,27309
svc_spare,wire_length_um,1.87957e+06
