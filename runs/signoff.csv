name,figure,value
rob,bench_rsp_per_cycle,0.9878
rob,bench_steady_end_ns,3270
rob,bench_steady_start_ns,710
rob,cell_area_um2,15139.9
rob,core_area_um2,42729.4
rob,die_area_um2,44680.6
rob,excepted_endpoints,862
rob,exceptions,28
rob,hold_slack_ns,0.008166
rob,max_delays_ns,16.265
rob,period_ns,0.64
rob,power_mw,218.2
rob,setup_slack_ns,0.01039
rob,synth_cells,82502
rob,timed_endpoints,83012
rob,wire_length_um,1.38316e+06
