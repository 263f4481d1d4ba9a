name,figure,value
hqs_top,bench_enq_to_decision_cycles,12
hqs_top,bench_slice_decision_rate_mps,400
hqs_top,cell_area_um2,3084.71
hqs_top,core_area_um2,56475.7
hqs_top,die_area_um2,56982.8
hqs_top,excepted_endpoints,392
hqs_top,exceptions,14
hqs_top,hold_slack_ns,0.012302
hqs_top,max_delays_ns,1.25
hqs_top,period_ns,1.25
hqs_top,power_mw,181.749
hqs_top,setup_slack_ns,0.027024
hqs_top,synth_cells,15743
hqs_top,timed_endpoints,12198
hqs_top,wire_length_um,155187
