name,figure,value
orsay_eq,bench_ahb_longest_access_cycles,7
orsay_eq,bench_cycles,77969
orsay_eq,bench_lone_interval_cycles,64
orsay_eq,bench_msym_per_s,60.83
orsay_eq,cell_area_um2,8699.39
orsay_eq,core_area_um2,17064.2
orsay_eq,die_area_um2,18234.8
orsay_eq,excepted_endpoints,320
orsay_eq,exceptions,6
orsay_eq,hold_slack_ns,0.005536
orsay_eq,max_delays_ns,1
orsay_eq,period_ns,1
orsay_eq,power_mw,51.5919
orsay_eq,setup_slack_ns,0.03695
orsay_eq,synth_cells,58058
orsay_eq,timed_endpoints,33497
orsay_eq,wire_length_um,294500
