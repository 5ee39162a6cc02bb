name,figure,value
corr_tile,bench_fold_cycles,146
corr_tile,bench_products_per_cycle,64
corr_tile,cell_area_um2,295705
corr_tile,core_area_um2,468502
corr_tile,die_area_um2,480335
corr_tile,excepted_endpoints,0
corr_tile,exceptions,4
corr_tile,hold_slack_ns,0.05798
corr_tile,period_ns,7.142
corr_tile,power_mw,19.2459
corr_tile,setup_slack_ns,0.187379
corr_tile,synth_cells,17234
corr_tile,timed_endpoints,10804
corr_tile,wire_length_um,687478
hakone_corr,bench_fold_cycles,146
hakone_corr,bench_products_per_cycle,64
hakone_corr,cell_area_um2,784739
hakone_corr,core_area_um2,4.2099e+06
hakone_corr,die_area_um2,4.21228e+06
hakone_corr,excepted_endpoints,3192
hakone_corr,exceptions,16
hakone_corr,hold_slack_ns,0.051019
hakone_corr,max_delays_ns,7.142
hakone_corr,period_ns,7.142
hakone_corr,power_mw,116.203
hakone_corr,setup_slack_ns,0.092653
hakone_corr,synth_cells,31203
hakone_corr,timed_endpoints,30626
hakone_corr,wire_length_um,2.26791e+06
