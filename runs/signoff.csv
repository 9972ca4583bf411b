name,figure,value
myeik_ibc,bench_cycles_per_block,5.982
myeik_ibc,bench_dependent_cycles_per_block,11.968
myeik_ibc,cell_area_um2,14678.7
myeik_ibc,core_area_um2,35976.6
myeik_ibc,die_area_um2,37320.2
myeik_ibc,excepted_endpoints,438
myeik_ibc,exceptions,11
myeik_ibc,hold_slack_ns,0.009166
myeik_ibc,max_delays_ns,1
myeik_ibc,period_ns,1
myeik_ibc,power_mw,96.25
myeik_ibc,setup_slack_ns,0.003621
myeik_ibc,synth_cells,67989
myeik_ibc,timed_endpoints,93343
myeik_ibc,wire_length_um,771408
