name,figure,value
rob,bench_rsp_per_cycle,0.9862
rob,bench_steady_end_ns,3284.7
rob,bench_steady_start_ns,724.7
rob,cell_area_um2,15993.2
rob,core_area_um2,42729.4
rob,die_area_um2,44680.6
rob,excepted_endpoints,930
rob,exceptions,28
rob,hold_slack_ns,0.008831
rob,max_delays_ns,16.265
rob,period_ns,0.64
rob,power_mw,195.642
rob,setup_slack_ns,0.001045
rob,synth_cells,83255
rob,timed_endpoints,84600
rob,wire_length_um,1.48193e+06
