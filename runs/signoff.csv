name,figure,value
hqs_mcast,bench_enq_to_decision_cycles,12
hqs_mcast,bench_slice_decision_rate_mps,400
hqs_mcast,cell_area_um2,2337.82
hqs_mcast,core_area_um2,5391.57
hqs_mcast,die_area_um2,5551.6
hqs_mcast,excepted_endpoints,352
hqs_mcast,exceptions,14
hqs_mcast,hold_slack_ns,0.013918
hqs_mcast,max_delays_ns,1.25
hqs_mcast,period_ns,1.25
hqs_mcast,power_mw,5.64701
hqs_mcast,setup_slack_ns,0.117415
hqs_mcast,synth_cells,14850
hqs_mcast,timed_endpoints,11334
hqs_mcast,wire_length_um,110778
hqs_slice,bench_enq_to_decision_cycles,12
hqs_slice,bench_slice_decision_rate_mps,400
hqs_slice,cell_area_um2,4137.94
hqs_slice,core_area_um2,9523.42
hqs_slice,die_area_um2,9740.84
hqs_slice,excepted_endpoints,352
hqs_slice,exceptions,14
hqs_slice,hold_slack_ns,0.015561
hqs_slice,max_delays_ns,1.25
hqs_slice,period_ns,1.25
hqs_slice,power_mw,19.6268
hqs_slice,setup_slack_ns,0.074485
hqs_slice,synth_cells,24720
hqs_slice,timed_endpoints,21308
hqs_slice,wire_length_um,171036
hqs_top,bench_enq_to_decision_cycles,12
hqs_top,bench_slice_decision_rate_mps,400
hqs_top,cell_area_um2,3031.91
hqs_top,core_area_um2,57794.2
hqs_top,die_area_um2,58309.7
hqs_top,excepted_endpoints,392
hqs_top,exceptions,14
hqs_top,hold_slack_ns,0.012215
hqs_top,max_delays_ns,1.25
hqs_top,period_ns,1.25
hqs_top,power_mw,88.4761
hqs_top,setup_slack_ns,0.033979
hqs_top,synth_cells,15614
hqs_top,timed_endpoints,12198
hqs_top,wire_length_um,155791
