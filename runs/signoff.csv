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
