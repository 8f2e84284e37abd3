name,figure,value
rob,bench_rsp_per_cycle,0.988
rob,bench_steady_end_ns,3284.7
rob,bench_steady_start_ns,724.7
rob,cell_area_um2,16032.9
rob,core_area_um2,43356.7
rob,die_area_um2,45321.6
rob,excepted_endpoints,930
rob,exceptions,28
rob,hold_slack_ns,0.006969
rob,max_delays_ns,16.265
rob,period_ns,0.64
rob,power_mw,193.18
rob,setup_slack_ns,0.004878
rob,synth_cells,84523
rob,timed_endpoints,84644
rob,wire_length_um,1.5164e+06
