name,figure,value
ce_array,bench_steady_from_ns,7089
ce_array,bench_steady_to_ns,13353
ce_array,bench_subband_cycles,208
ce_array,cell_area_um2,6261.8
ce_array,core_area_um2,122270
ce_array,die_area_um2,124429
ce_array,excepted_endpoints,430
ce_array,exceptions,11
ce_array,hold_slack_ns,0.007733
ce_array,max_delays_ns,12.941
ce_array,period_ns,0.941
ce_array,power_mw,218.276
ce_array,setup_slack_ns,0.030105
ce_array,synth_cells,33263
ce_array,timed_endpoints,36583
ce_array,wire_length_um,877036
ce_array_eco,bench_steady_from_ns,7089
ce_array_eco,bench_steady_to_ns,13353
ce_array_eco,bench_subband_cycles,208
ce_array_eco,cell_area_um2,6261.8
ce_array_eco,core_area_um2,122270
ce_array_eco,die_area_um2,124429
ce_array_eco,excepted_endpoints,430
ce_array_eco,exceptions,11
ce_array_eco,hold_slack_ns,0.007733
ce_array_eco,max_delays_ns,12.941
ce_array_eco,period_ns,0.941
ce_array_eco,power_mw,218.378
ce_array_eco,setup_slack_ns,0.030105
ce_array_eco,synth_cells,33263
ce_array_eco,timed_endpoints,36583
ce_array_eco,wire_length_um,877036
ce_node,bench_steady_from_ns,7089
ce_node,bench_steady_to_ns,13353
ce_node,bench_subband_cycles,208
ce_node,cell_area_um2,4787.24
ce_node,core_area_um2,22399
ce_node,die_area_um2,23093
ce_node,excepted_endpoints,0
ce_node,exceptions,2
ce_node,hold_slack_ns,0.005015
ce_node,period_ns,0.941
ce_node,power_mw,47.9494
ce_node,setup_slack_ns,0.048132
ce_node,synth_cells,23760
ce_node,timed_endpoints,31562
ce_node,wire_length_um,261656
ce_node_eco,bench_steady_from_ns,7089
ce_node_eco,bench_steady_to_ns,13353
ce_node_eco,bench_subband_cycles,208
ce_node_eco,cell_area_um2,4837.41
ce_node_eco,core_area_um2,22399
ce_node_eco,die_area_um2,23093
ce_node_eco,excepted_endpoints,0
ce_node_eco,exceptions,2
ce_node_eco,hold_slack_ns,0.007767
ce_node_eco,period_ns,0.941
ce_node_eco,power_mw,47.9741
ce_node_eco,setup_slack_ns,0.037673
ce_node_eco,synth_cells,24114
ce_node_eco,timed_endpoints,31562
ce_node_eco,wire_length_um,269592
