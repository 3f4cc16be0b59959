name,figure,value
rtu,bench_cycles,22039
rtu,bench_hit_writes_per_cycle,0.507
rtu,bench_node_steps_per_cycle,2.228
rtu,bench_park_writes_per_cycle,0.64
rtu,cell_area_um2,20002.2
rtu,core_area_um2,58439.4
rtu,die_area_um2,60562.9
rtu,excepted_endpoints,0
rtu,exceptions,1
rtu,hold_slack_ns,0.00963
rtu,period_ns,1
rtu,power_mw,69.3639
rtu,setup_slack_ns,0.040289
rtu,synth_cells,85908
rtu,timed_endpoints,169344
rtu,wire_length_um,1.08871e+06
rtu_eco,bench_cycles,27099
rtu_eco,bench_hit_writes_per_cycle,0.507
rtu_eco,bench_node_steps_per_cycle,2.228
rtu_eco,bench_park_writes_per_cycle,0.64
rtu_eco,cell_area_um2,20035.6
rtu_eco,core_area_um2,58439.4
rtu_eco,die_area_um2,60562.9
rtu_eco,excepted_endpoints,0
rtu_eco,exceptions,1
rtu_eco,hold_slack_ns,0.010026
rtu_eco,period_ns,1
rtu_eco,power_mw,68.3277
rtu_eco,setup_slack_ns,0.040001
rtu_eco,synth_cells,85789
rtu_eco,timed_endpoints,169404
rtu_eco,wire_length_um,1.09484e+06
