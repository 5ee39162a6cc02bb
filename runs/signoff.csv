name,figure,value
corr_tile,bench_fold_cycles,145
corr_tile,bench_products_per_cycle,64
corr_tile,cell_area_um2,294303
corr_tile,core_area_um2,468502
corr_tile,die_area_um2,480335
corr_tile,excepted_endpoints,0
corr_tile,exceptions,4
corr_tile,hold_slack_ns,0.060256
corr_tile,period_ns,7.142
corr_tile,power_mw,22.0654
corr_tile,setup_slack_ns,0.044987
corr_tile,synth_cells,16322
corr_tile,timed_endpoints,10324
corr_tile,wire_length_um,678911
