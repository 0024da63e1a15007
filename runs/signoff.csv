name,figure,value
nc_cluster,bench_cycles,49435
nc_cluster,bench_load_cycles,13988
nc_cluster,bench_updates_per_cycle,30.26
nc_cluster,bench_window_end_ns,48038.6
nc_cluster,bench_window_start_ns,14149.2
nc_cluster,cell_area_um2,7372.2
nc_cluster,core_area_um2,27226.6
nc_cluster,die_area_um2,27604.7
nc_cluster,excepted_endpoints,0
nc_cluster,exceptions,2
nc_cluster,hold_slack_ns,0.013315
nc_cluster,period_ns,0.98
nc_cluster,power_mw,82.5133
nc_cluster,setup_slack_ns,0.010197
nc_cluster,synth_cells,51520
nc_cluster,timed_endpoints,38857
nc_cluster,wire_length_um,356350
nc_cluster_eco,bench_cycles,49435
nc_cluster_eco,bench_load_cycles,13988
nc_cluster_eco,bench_updates_per_cycle,30.26
nc_cluster_eco,bench_window_end_ns,48038.6
nc_cluster_eco,bench_window_start_ns,14149.2
nc_cluster_eco,cell_area_um2,7404.85
nc_cluster_eco,core_area_um2,27226.6
nc_cluster_eco,die_area_um2,27604.7
nc_cluster_eco,excepted_endpoints,0
nc_cluster_eco,exceptions,2
nc_cluster_eco,hold_slack_ns,0.013019
nc_cluster_eco,period_ns,0.98
nc_cluster_eco,power_mw,82.5471
nc_cluster_eco,setup_slack_ns,0.007571
nc_cluster_eco,synth_cells,52129
nc_cluster_eco,timed_endpoints,38857
nc_cluster_eco,wire_length_um,358413
nc_cluster_eco_raise,bench_cycles,49435
nc_cluster_eco_raise,bench_load_cycles,13988
nc_cluster_eco_raise,bench_updates_per_cycle,30.26
nc_cluster_eco_raise,bench_window_end_ns,48038.6
nc_cluster_eco_raise,bench_window_start_ns,14149.2
nc_cluster_eco_raise,cell_area_um2,7405.66
nc_cluster_eco_raise,core_area_um2,27226.6
nc_cluster_eco_raise,die_area_um2,27604.7
nc_cluster_eco_raise,excepted_endpoints,0
nc_cluster_eco_raise,exceptions,2
nc_cluster_eco_raise,hold_slack_ns,0.010043
nc_cluster_eco_raise,period_ns,0.943
nc_cluster_eco_raise,power_mw,84.833
nc_cluster_eco_raise,setup_slack_ns,0.005697
nc_cluster_eco_raise,synth_cells,52129
nc_cluster_eco_raise,timed_endpoints,38857
nc_cluster_eco_raise,wire_length_um,358389
nc_cluster_raise,bench_cycles,49435
nc_cluster_raise,bench_load_cycles,13988
nc_cluster_raise,bench_updates_per_cycle,30.26
nc_cluster_raise,bench_window_end_ns,48038.6
nc_cluster_raise,bench_window_start_ns,14149.2
nc_cluster_raise,cell_area_um2,7372.2
nc_cluster_raise,core_area_um2,27226.6
nc_cluster_raise,die_area_um2,27604.7
nc_cluster_raise,excepted_endpoints,0
nc_cluster_raise,exceptions,2
nc_cluster_raise,hold_slack_ns,0.010003
nc_cluster_raise,period_ns,0.943
nc_cluster_raise,power_mw,84.7966
nc_cluster_raise,setup_slack_ns,0.002486
nc_cluster_raise,synth_cells,51520
nc_cluster_raise,timed_endpoints,38857
nc_cluster_raise,wire_length_um,356350
nc_core,bench_cycles,49435
nc_core,bench_load_cycles,13988
nc_core,bench_updates_per_cycle,30.26
nc_core,bench_window_end_ns,48038.6
nc_core,bench_window_start_ns,14149.2
nc_core,cell_area_um2,2875.61
nc_core,core_area_um2,135489
nc_core,die_area_um2,136785
nc_core,excepted_endpoints,1220
nc_core,exceptions,18
nc_core,hold_slack_ns,0.006607
nc_core,max_delays_ns,10.98
nc_core,period_ns,0.98
nc_core,power_mw,349.425
nc_core,setup_slack_ns,0.031714
nc_core,synth_cells,13626
nc_core,timed_endpoints,22517
nc_core,wire_length_um,163306
nc_core_eco,bench_cycles,49435
nc_core_eco,bench_load_cycles,13988
nc_core_eco,bench_updates_per_cycle,30.26
nc_core_eco,bench_window_end_ns,48038.6
nc_core_eco,bench_window_start_ns,14149.2
nc_core_eco,cell_area_um2,2876.3
nc_core_eco,core_area_um2,135489
nc_core_eco,die_area_um2,136785
nc_core_eco,excepted_endpoints,1220
nc_core_eco,exceptions,18
nc_core_eco,hold_slack_ns,0.006457
nc_core_eco,max_delays_ns,10.98
nc_core_eco,period_ns,0.98
nc_core_eco,power_mw,349.56
nc_core_eco,setup_slack_ns,0.031738
nc_core_eco,synth_cells,13634
nc_core_eco,timed_endpoints,22517
nc_core_eco,wire_length_um,163497
nc_core_eco_raise,bench_cycles,49435
nc_core_eco_raise,bench_load_cycles,13988
nc_core_eco_raise,bench_updates_per_cycle,30.26
nc_core_eco_raise,bench_window_end_ns,48038.6
nc_core_eco_raise,bench_window_start_ns,14149.2
nc_core_eco_raise,cell_area_um2,2876.3
nc_core_eco_raise,core_area_um2,135489
nc_core_eco_raise,die_area_um2,136785
nc_core_eco_raise,excepted_endpoints,1220
nc_core_eco_raise,exceptions,18
nc_core_eco_raise,hold_slack_ns,0.006457
nc_core_eco_raise,max_delays_ns,10.943
nc_core_eco_raise,period_ns,0.943
nc_core_eco_raise,power_mw,359.348
nc_core_eco_raise,setup_slack_ns,0.012904
nc_core_eco_raise,synth_cells,13634
nc_core_eco_raise,timed_endpoints,22517
nc_core_eco_raise,wire_length_um,163498
nc_core_raise,bench_cycles,49435
nc_core_raise,bench_load_cycles,13988
nc_core_raise,bench_updates_per_cycle,30.26
nc_core_raise,bench_window_end_ns,48038.6
nc_core_raise,bench_window_start_ns,14149.2
nc_core_raise,cell_area_um2,2875.61
nc_core_raise,core_area_um2,135489
nc_core_raise,die_area_um2,136785
nc_core_raise,excepted_endpoints,1220
nc_core_raise,exceptions,18
nc_core_raise,hold_slack_ns,0.006607
nc_core_raise,max_delays_ns,10.943
nc_core_raise,period_ns,0.943
nc_core_raise,power_mw,359.202
nc_core_raise,setup_slack_ns,0.008714
nc_core_raise,synth_cells,13626
nc_core_raise,timed_endpoints,22517
nc_core_raise,wire_length_um,163306
