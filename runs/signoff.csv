name,figure,value
rtu,bench_cycles,22039
rtu,bench_hit_writes_per_cycle,0.507
rtu,bench_node_steps_per_cycle,2.228
rtu,bench_park_writes_per_cycle,0.64
rtu,cell_area_um2,22946.6
rtu,core_area_um2,61946.3
rtu,die_area_um2,64129.3
rtu,excepted_endpoints,0
rtu,exceptions,2
rtu,hold_slack_ns,0.010672
rtu,period_ns,1
rtu,power_mw,70.1175
rtu,setup_slack_ns,0.027305
rtu,synth_cells,96630
rtu,timed_endpoints,159714
rtu,wire_length_um,1.20776e+06
