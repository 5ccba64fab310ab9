name,figure,value
silvereye_hsr,bench_samples_per_cycle,16
silvereye_hsr,bench_small_tile_resolve_cycles,155
silvereye_hsr,bench_small_tile_scans,2
silvereye_hsr,cell_area_um2,7438.28
silvereye_hsr,core_area_um2,21982.7
silvereye_hsr,die_area_um2,22641.5
silvereye_hsr,excepted_endpoints,1292
silvereye_hsr,exceptions,7
silvereye_hsr,hold_slack_ns,0.00701
silvereye_hsr,max_delays_ns,11
silvereye_hsr,period_ns,1
silvereye_hsr,power_mw,167.172
silvereye_hsr,setup_slack_ns,0.065494
silvereye_hsr,synth_cells,41458
silvereye_hsr,timed_endpoints,52954
silvereye_hsr,wire_length_um,329211
silvereye_hsr_1100,bench_samples_per_cycle,16
silvereye_hsr_1100,bench_small_tile_resolve_cycles,155
silvereye_hsr_1100,bench_small_tile_scans,2
silvereye_hsr_1100,cell_area_um2,7621.59
silvereye_hsr_1100,core_area_um2,21982.7
silvereye_hsr_1100,die_area_um2,22641.5
silvereye_hsr_1100,excepted_endpoints,1292
silvereye_hsr_1100,exceptions,7
silvereye_hsr_1100,hold_slack_ns,0.008397
silvereye_hsr_1100,max_delays_ns,10.9091
silvereye_hsr_1100,period_ns,0.9091
silvereye_hsr_1100,power_mw,178.625
silvereye_hsr_1100,setup_slack_ns,0.03756
silvereye_hsr_1100,synth_cells,40740
silvereye_hsr_1100,timed_endpoints,52954
silvereye_hsr_1100,wire_length_um,325890
silvereye_hsr_compact,bench_samples_per_cycle,16
silvereye_hsr_compact,bench_small_tile_resolve_cycles,155
silvereye_hsr_compact,bench_small_tile_scans,2
silvereye_hsr_compact,cell_area_um2,7906.01
silvereye_hsr_compact,core_area_um2,19328.9
silvereye_hsr_compact,die_area_um2,19947
silvereye_hsr_compact,excepted_endpoints,1292
silvereye_hsr_compact,exceptions,7
silvereye_hsr_compact,hold_slack_ns,0.009141
silvereye_hsr_compact,max_delays_ns,11
silvereye_hsr_compact,period_ns,1
silvereye_hsr_compact,power_mw,168.427
silvereye_hsr_compact,setup_slack_ns,0.055595
silvereye_hsr_compact,synth_cells,41801
silvereye_hsr_compact,timed_endpoints,52954
silvereye_hsr_compact,wire_length_um,345832
silvereye_hsr_eco,bench_samples_per_cycle,16
silvereye_hsr_eco,bench_small_tile_resolve_cycles,155
silvereye_hsr_eco,bench_small_tile_scans,2
silvereye_hsr_eco,cell_area_um2,7604.93
silvereye_hsr_eco,core_area_um2,21982.7
silvereye_hsr_eco,die_area_um2,22641.5
silvereye_hsr_eco,excepted_endpoints,1292
silvereye_hsr_eco,exceptions,7
silvereye_hsr_eco,hold_slack_ns,0.008768
silvereye_hsr_eco,max_delays_ns,11
silvereye_hsr_eco,period_ns,1
silvereye_hsr_eco,power_mw,167.944
silvereye_hsr_eco,setup_slack_ns,0.05638
silvereye_hsr_eco,synth_cells,41458
silvereye_hsr_eco,timed_endpoints,52954
silvereye_hsr_eco,wire_length_um,337584
silvereye_hsr_lowpower,bench_samples_per_cycle,16
silvereye_hsr_lowpower,bench_small_tile_resolve_cycles,155
silvereye_hsr_lowpower,bench_small_tile_scans,2
silvereye_hsr_lowpower,cell_area_um2,7666.65
silvereye_hsr_lowpower,core_area_um2,21982.7
silvereye_hsr_lowpower,die_area_um2,22641.5
silvereye_hsr_lowpower,excepted_endpoints,1292
silvereye_hsr_lowpower,exceptions,7
silvereye_hsr_lowpower,hold_slack_ns,0.009081
silvereye_hsr_lowpower,max_delays_ns,11
silvereye_hsr_lowpower,period_ns,1
silvereye_hsr_lowpower,power_mw,124.273
silvereye_hsr_lowpower,setup_slack_ns,0.04917
silvereye_hsr_lowpower,synth_cells,41347
silvereye_hsr_lowpower,timed_endpoints,53032
silvereye_hsr_lowpower,wire_length_um,334565
silvereye_hsr_metalfix,bench_samples_per_cycle,16
silvereye_hsr_metalfix,bench_small_tile_resolve_cycles,155
silvereye_hsr_metalfix,bench_small_tile_scans,2
silvereye_hsr_metalfix,cell_area_um2,7876.26
silvereye_hsr_metalfix,core_area_um2,21982.7
silvereye_hsr_metalfix,die_area_um2,22641.5
silvereye_hsr_metalfix,excepted_endpoints,1296
silvereye_hsr_metalfix,exceptions,7
silvereye_hsr_metalfix,hold_slack_ns,0.011983
silvereye_hsr_metalfix,max_delays_ns,11
silvereye_hsr_metalfix,period_ns,1
silvereye_hsr_metalfix,power_mw,125.096
silvereye_hsr_metalfix,setup_slack_ns,0.038357
silvereye_hsr_metalfix,synth_cells,41224
silvereye_hsr_metalfix,timed_endpoints,53310
silvereye_hsr_metalfix,wire_length_um,336779
silvereye_hsr_spare,bench_samples_per_cycle,16
silvereye_hsr_spare,bench_small_tile_resolve_cycles,155
silvereye_hsr_spare,bench_small_tile_scans,2
silvereye_hsr_spare,cell_area_um2,7876.26
silvereye_hsr_spare,core_area_um2,21982.7
silvereye_hsr_spare,die_area_um2,22641.5
silvereye_hsr_spare,excepted_endpoints,1292
silvereye_hsr_spare,exceptions,7
silvereye_hsr_spare,hold_slack_ns,0.011983
silvereye_hsr_spare,max_delays_ns,11
silvereye_hsr_spare,period_ns,1
silvereye_hsr_spare,power_mw,125.095
silvereye_hsr_spare,setup_slack_ns,0.039581
silvereye_hsr_spare,synth_cells,41233
silvereye_hsr_spare,timed_endpoints,53308
silvereye_hsr_spare,wire_length_um,336298
