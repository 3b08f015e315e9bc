name,figure,value
orsay_eq,bench_ahb_longest_access_cycles,7
orsay_eq,bench_cycles,77954
orsay_eq,bench_lone_interval_cycles,64
orsay_eq,bench_msym_per_s,60.85
orsay_eq,cell_area_um2,8984.49
orsay_eq,core_area_um2,17064.2
orsay_eq,die_area_um2,18234.8
orsay_eq,excepted_endpoints,320
orsay_eq,exceptions,5
orsay_eq,hold_slack_ns,0.004787
orsay_eq,max_delays_ns,1
orsay_eq,period_ns,1
orsay_eq,power_mw,51.8671
orsay_eq,setup_slack_ns,0.017359
orsay_eq,synth_cells,60475
orsay_eq,timed_endpoints,42700
orsay_eq,wire_length_um,311279
orsay_eq_freeze,bench_ahb_longest_access_cycles,7
orsay_eq_freeze,bench_cycles,77969
orsay_eq_freeze,bench_lone_interval_cycles,64
orsay_eq_freeze,bench_msym_per_s,60.83
orsay_eq_freeze,cell_area_um2,8699.39
orsay_eq_freeze,core_area_um2,17064.2
orsay_eq_freeze,die_area_um2,18234.8
orsay_eq_freeze,excepted_endpoints,320
orsay_eq_freeze,exceptions,6
orsay_eq_freeze,hold_slack_ns,0.004553
orsay_eq_freeze,max_delays_ns,1
orsay_eq_freeze,period_ns,1
orsay_eq_freeze,power_mw,51.6173
orsay_eq_freeze,setup_slack_ns,0.010616
orsay_eq_freeze,synth_cells,58692
orsay_eq_freeze,timed_endpoints,33561
orsay_eq_freeze,wire_length_um,299057
orsay_eq_l2,bench_ahb_longest_access_cycles,7
orsay_eq_l2,bench_cycles,102389
orsay_eq_l2,bench_lone_interval_cycles,72
orsay_eq_l2,bench_msym_per_s,41.18
orsay_eq_l2,cell_area_um2,7962.28
orsay_eq_l2,core_area_um2,15211
orsay_eq_l2,die_area_um2,16317.3
orsay_eq_l2,excepted_endpoints,320
orsay_eq_l2,exceptions,5
orsay_eq_l2,hold_slack_ns,0.006086
orsay_eq_l2,max_delays_ns,1
orsay_eq_l2,period_ns,1
orsay_eq_l2,power_mw,48.8693
orsay_eq_l2,setup_slack_ns,0.008351
orsay_eq_l2,synth_cells,54410
orsay_eq_l2,timed_endpoints,37825
orsay_eq_l2,wire_length_um,273398
