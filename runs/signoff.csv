name,figure,value
rtu_slice,bench_dest_cycles,171
rtu_slice,bench_ingress_pct,100
rtu_slice,bench_macs,12
rtu_slice,cell_area_um2,9027.88
rtu_slice,core_area_um2,42819
rtu_slice,die_area_um2,44625.5
rtu_slice,excepted_endpoints,0
rtu_slice,exceptions,3
rtu_slice,hold_slack_ns,0.000923
rtu_slice,period_ns,0.937
rtu_slice,power_mw,74.2263
rtu_slice,setup_slack_ns,0.048608
rtu_slice,synth_cells,47437
rtu_slice,timed_endpoints,56541
rtu_slice,wire_length_um,601792
rtu_slice-eco,bench_dest_cycles,171
rtu_slice-eco,bench_ingress_pct,100
rtu_slice-eco,bench_macs,12
rtu_slice-eco,cell_area_um2,9035.87
rtu_slice-eco,core_area_um2,42819
rtu_slice-eco,die_area_um2,44625.5
rtu_slice-eco,eco_cells,64
rtu_slice-eco,excepted_endpoints,0
rtu_slice-eco,exceptions,3
rtu_slice-eco,hold_slack_ns,0.005108
rtu_slice-eco,period_ns,0.937
rtu_slice-eco,power_mw,74.2267
rtu_slice-eco,setup_slack_ns,0.050458
rtu_slice-eco,synth_cells,47440
rtu_slice-eco,timed_endpoints,56541
rtu_slice-eco,wire_length_um,602291
