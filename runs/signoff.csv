name,figure,value
silvereye_hsr,bench_samples_per_cycle,16
silvereye_hsr,bench_small_tile_resolve_cycles,155
silvereye_hsr,bench_small_tile_scans,2
silvereye_hsr,cell_area_um2,7360.23
silvereye_hsr,core_area_um2,21982.7
silvereye_hsr,die_area_um2,22641.5
silvereye_hsr,excepted_endpoints,1292
silvereye_hsr,exceptions,7
silvereye_hsr,hold_slack_ns,0.009928
silvereye_hsr,max_delays_ns,11
silvereye_hsr,period_ns,1
silvereye_hsr,power_mw,166.97
silvereye_hsr,setup_slack_ns,0.019949
silvereye_hsr,synth_cells,40782
silvereye_hsr,timed_endpoints,53356
silvereye_hsr,wire_length_um,323534
silvereye_hsr_1100,bench_samples_per_cycle,16
silvereye_hsr_1100,bench_small_tile_resolve_cycles,155
silvereye_hsr_1100,bench_small_tile_scans,2
silvereye_hsr_1100,cell_area_um2,7487.72
silvereye_hsr_1100,core_area_um2,21982.7
silvereye_hsr_1100,die_area_um2,22641.5
silvereye_hsr_1100,excepted_endpoints,1292
silvereye_hsr_1100,exceptions,7
silvereye_hsr_1100,hold_slack_ns,0.010237
silvereye_hsr_1100,max_delays_ns,10.9091
silvereye_hsr_1100,period_ns,0.9091
silvereye_hsr_1100,power_mw,178.608
silvereye_hsr_1100,setup_slack_ns,0.032506
silvereye_hsr_1100,synth_cells,39212
silvereye_hsr_1100,timed_endpoints,53356
silvereye_hsr_1100,wire_length_um,324632
silvereye_hsr_compact,bench_samples_per_cycle,16
silvereye_hsr_compact,bench_small_tile_resolve_cycles,155
silvereye_hsr_compact,bench_small_tile_scans,2
silvereye_hsr_compact,cell_area_um2,7740.46
silvereye_hsr_compact,core_area_um2,19328.9
silvereye_hsr_compact,die_area_um2,19947
silvereye_hsr_compact,excepted_endpoints,1292
silvereye_hsr_compact,exceptions,7
silvereye_hsr_compact,hold_slack_ns,0.009001
silvereye_hsr_compact,max_delays_ns,11
silvereye_hsr_compact,period_ns,1
silvereye_hsr_compact,power_mw,168.07
silvereye_hsr_compact,setup_slack_ns,0.041471
silvereye_hsr_compact,synth_cells,40664
silvereye_hsr_compact,timed_endpoints,53356
silvereye_hsr_compact,wire_length_um,336344
silvereye_hsr_eco,bench_samples_per_cycle,16
silvereye_hsr_eco,bench_small_tile_resolve_cycles,155
silvereye_hsr_eco,bench_small_tile_scans,2
silvereye_hsr_eco,cell_area_um2,7553.91
silvereye_hsr_eco,core_area_um2,21982.7
silvereye_hsr_eco,die_area_um2,22641.5
silvereye_hsr_eco,excepted_endpoints,1292
silvereye_hsr_eco,exceptions,7
silvereye_hsr_eco,hold_slack_ns,0.009431
silvereye_hsr_eco,max_delays_ns,11
silvereye_hsr_eco,period_ns,1
silvereye_hsr_eco,power_mw,167.819
silvereye_hsr_eco,setup_slack_ns,0.019868
silvereye_hsr_eco,synth_cells,40782
silvereye_hsr_eco,timed_endpoints,53356
silvereye_hsr_eco,wire_length_um,332868
silvereye_hsr_lowpower,bench_samples_per_cycle,16
silvereye_hsr_lowpower,bench_small_tile_resolve_cycles,155
silvereye_hsr_lowpower,bench_small_tile_scans,2
silvereye_hsr_lowpower,cell_area_um2,7833.83
silvereye_hsr_lowpower,core_area_um2,21982.7
silvereye_hsr_lowpower,die_area_um2,22641.5
silvereye_hsr_lowpower,excepted_endpoints,1292
silvereye_hsr_lowpower,exceptions,7
silvereye_hsr_lowpower,hold_slack_ns,0.01085
silvereye_hsr_lowpower,max_delays_ns,11
silvereye_hsr_lowpower,period_ns,1
silvereye_hsr_lowpower,power_mw,125.192
silvereye_hsr_lowpower,setup_slack_ns,0.045341
silvereye_hsr_lowpower,synth_cells,40949
silvereye_hsr_lowpower,timed_endpoints,53434
silvereye_hsr_lowpower,wire_length_um,332777
silvereye_hsr_metalfix,bench_samples_per_cycle,16
silvereye_hsr_metalfix,bench_small_tile_resolve_cycles,155
silvereye_hsr_metalfix,bench_small_tile_scans,2
silvereye_hsr_metalfix,cell_area_um2,7816.91
silvereye_hsr_metalfix,core_area_um2,21982.7
silvereye_hsr_metalfix,die_area_um2,22641.5
silvereye_hsr_metalfix,excepted_endpoints,1296
silvereye_hsr_metalfix,exceptions,7
silvereye_hsr_metalfix,hold_slack_ns,0.009045
silvereye_hsr_metalfix,max_delays_ns,11
silvereye_hsr_metalfix,period_ns,1
silvereye_hsr_metalfix,power_mw,125.169
silvereye_hsr_metalfix,setup_slack_ns,0.018777
silvereye_hsr_metalfix,synth_cells,40320
silvereye_hsr_metalfix,timed_endpoints,53730
silvereye_hsr_metalfix,wire_length_um,330237
silvereye_hsr_spare,bench_samples_per_cycle,16
silvereye_hsr_spare,bench_small_tile_resolve_cycles,155
silvereye_hsr_spare,bench_small_tile_scans,2
silvereye_hsr_spare,cell_area_um2,7816.91
silvereye_hsr_spare,core_area_um2,21982.7
silvereye_hsr_spare,die_area_um2,22641.5
silvereye_hsr_spare,excepted_endpoints,1292
silvereye_hsr_spare,exceptions,7
silvereye_hsr_spare,hold_slack_ns,0.010303
silvereye_hsr_spare,max_delays_ns,11
silvereye_hsr_spare,period_ns,1
silvereye_hsr_spare,power_mw,125.168
silvereye_hsr_spare,setup_slack_ns,0.034741
silvereye_hsr_spare,synth_cells,39922
silvereye_hsr_spare,timed_endpoints,53728
silvereye_hsr_spare,wire_length_um,329685
