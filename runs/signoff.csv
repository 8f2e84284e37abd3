name,figure,value
rob,bench_rsp_per_cycle,0.988
rob,bench_steady_end_ns,3284.7
rob,bench_steady_start_ns,724.7
rob,cell_area_um2,16145.7
rob,core_area_um2,42729.4
rob,die_area_um2,44680.6
rob,excepted_endpoints,932
rob,exceptions,28
rob,hold_slack_ns,0.008621
rob,max_delays_ns,16.265
rob,period_ns,0.64
rob,power_mw,195.562
rob,setup_slack_ns,-0.011675
rob,synth_cells,84523
rob,timed_endpoints,84646
rob,wire_length_um,1.52742e+06
