name,figure,value
hqs_mcast,bench_enq_to_decision_cycles,12
hqs_mcast,bench_slice_decision_rate_mps,400
hqs_mcast,cell_area_um2,2270.73
hqs_mcast,core_area_um2,5257.2
hqs_mcast,die_area_um2,5415.36
hqs_mcast,excepted_endpoints,352
hqs_mcast,exceptions,14
hqs_mcast,hold_slack_ns,0.014481
hqs_mcast,max_delays_ns,1.25
hqs_mcast,period_ns,1.25
hqs_mcast,power_mw,12.2272
hqs_mcast,setup_slack_ns,0.117792
hqs_mcast,synth_cells,14984
hqs_mcast,timed_endpoints,11266
hqs_mcast,wire_length_um,101412
hqs_slice,bench_enq_to_decision_cycles,12
hqs_slice,bench_slice_decision_rate_mps,400
hqs_slice,cell_area_um2,4038.46
hqs_slice,core_area_um2,9288.28
hqs_slice,die_area_um2,9502.43
hqs_slice,excepted_endpoints,352
hqs_slice,exceptions,14
hqs_slice,hold_slack_ns,0.013629
hqs_slice,max_delays_ns,1.25
hqs_slice,period_ns,1.25
hqs_slice,power_mw,41.1589
hqs_slice,setup_slack_ns,0.06466
hqs_slice,synth_cells,25039
hqs_slice,timed_endpoints,21224
hqs_slice,wire_length_um,170764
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
