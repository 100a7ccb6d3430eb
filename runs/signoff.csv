name,figure,value
qrd_node,bench_cycles_per_subcarrier,50.22
qrd_node,cell_area_um2,8544.89
qrd_node,core_area_um2,243119
qrd_node,die_area_um2,247400
qrd_node,excepted_endpoints,630
qrd_node,exceptions,9
qrd_node,hold_slack_ns,0.000928
qrd_node,max_delays_ns,26.318
qrd_node,period_ns,0.709
qrd_node,power_mw,316.977
qrd_node,setup_slack_ns,0
qrd_node,synth_cells,31768
qrd_node,timed_endpoints,55620
qrd_node,wire_length_um,1.36962e+06
qrd_node16,bench_cycles_per_subcarrier,32.69
qrd_node16,cell_area_um2,10845.2
qrd_node16,core_area_um2,366000
qrd_node16,die_area_um2,371322
qrd_node16,excepted_endpoints,1142
qrd_node16,exceptions,9
qrd_node16,hold_slack_ns,0.005304
qrd_node16,max_delays_ns,26.318
qrd_node16,period_ns,0.709
qrd_node16,power_mw,448.767
qrd_node16,setup_slack_ns,0
qrd_node16,synth_cells,34726
qrd_node16,timed_endpoints,64118
qrd_node16,wire_length_um,1.85099e+06
qrd_node16_r21,bench_cycles_per_subcarrier,32.69
qrd_node16_r21,cell_area_um2,11885.6
qrd_node16_r21,core_area_um2,366000
qrd_node16_r21,die_area_um2,371322
qrd_node16_r21,excepted_endpoints,1142
qrd_node16_r21,exceptions,9
qrd_node16_r21,hold_slack_ns,0.006882
qrd_node16_r21,max_delays_ns,26.318
qrd_node16_r21,period_ns,0.709
qrd_node16_r21,power_mw,450.229
qrd_node16_r21,setup_slack_ns,0
qrd_node16_r21,synth_cells,34726
qrd_node16_r21,timed_endpoints,64142
qrd_node16_r21,wire_length_um,1.88182e+06
qrd_node16_r22,bench_cycles_per_subcarrier,32.69
qrd_node16_r22,cell_area_um2,11491.8
qrd_node16_r22,core_area_um2,366000
qrd_node16_r22,die_area_um2,371322
qrd_node16_r22,excepted_endpoints,1210
qrd_node16_r22,exceptions,9
qrd_node16_r22,hold_slack_ns,0.004563
qrd_node16_r22,max_delays_ns,26.318
qrd_node16_r22,period_ns,0.709
qrd_node16_r22,power_mw,449.115
qrd_node16_r22,setup_slack_ns,0.014265
qrd_node16_r22,synth_cells,35687
qrd_node16_r22,timed_endpoints,64398
qrd_node16_r22,wire_length_um,1.91435e+06
qrd_node_eco1,bench_cycles_per_subcarrier,50.22
qrd_node_eco1,cell_area_um2,8558.3
qrd_node_eco1,core_area_um2,243119
qrd_node_eco1,die_area_um2,247400
qrd_node_eco1,excepted_endpoints,1142
qrd_node_eco1,exceptions,9
qrd_node_eco1,hold_slack_ns,0.001166
qrd_node_eco1,max_delays_ns,26.318
qrd_node_eco1,period_ns,0.709
qrd_node_eco1,power_mw,316.979
qrd_node_eco1,setup_slack_ns,0
qrd_node_eco1,synth_cells,31748
qrd_node_eco1,timed_endpoints,55628
qrd_node_eco1,wire_length_um,1.37007e+06
qrd_node_r12,bench_cycles_per_subcarrier,50.22
qrd_node_r12,cell_area_um2,9666.28
qrd_node_r12,core_area_um2,243119
qrd_node_r12,die_area_um2,247400
qrd_node_r12,excepted_endpoints,1210
qrd_node_r12,exceptions,9
qrd_node_r12,hold_slack_ns,0.007925
qrd_node_r12,max_delays_ns,26.318
qrd_node_r12,period_ns,0.709
qrd_node_r12,power_mw,317.881
qrd_node_r12,setup_slack_ns,0
qrd_node_r12,synth_cells,32965
qrd_node_r12,timed_endpoints,55886
qrd_node_r12,wire_length_um,1.41608e+06
qrd_tile,bench_cycles_per_subcarrier,514
qrd_tile,cell_area_um2,7364.08
qrd_tile,core_area_um2,9690.38
qrd_tile,die_area_um2,10129.9
qrd_tile,excepted_endpoints,0
qrd_tile,exceptions,2
qrd_tile,hold_slack_ns,0.009103
qrd_tile,period_ns,0.709
qrd_tile,power_mw,20.4881
qrd_tile,setup_slack_ns,0.022956
qrd_tile,synth_cells,40642
qrd_tile,timed_endpoints,35390
qrd_tile,wire_length_um,222738
