name,figure,value
rtu,bench_cycles,22039
rtu,bench_hit_writes_per_cycle,0.507
rtu,bench_node_steps_per_cycle,2.228
rtu,bench_park_writes_per_cycle,0.64
rtu,cell_area_um2,22469.4
rtu,core_area_um2,61897.3
rtu,die_area_um2,64085
rtu,excepted_endpoints,0
rtu,exceptions,2
rtu,hold_slack_ns,0.008996
rtu,period_ns,1
rtu,power_mw,69.6195
rtu,setup_slack_ns,0.038158
rtu,synth_cells,91090
rtu,timed_endpoints,159714
rtu,wire_length_um,1.19587e+06
