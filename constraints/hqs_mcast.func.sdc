# hqs_mcast, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Mode
# scan_en is held low in functional operation, so every scan flop takes D.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their own delays take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# Drive and load
# The top drives every partition pin from a repeater next to it and loads each output with one.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# Core interfaces
# Every crossing runs register, partition pin, top wire, partition pin, register. Of the 1,215 ps left
# after uncertainty, each partition keeps 340 ps on its side and the top 535 ps for the wire
# (the plan, Port budgets). The longest wire of this partition runs about 330 um, from the dispatch at
# the west end of the spine to the enq_* pins of u_mcast. Buffered at SS it takes about 90 ps per
# 100 um, and the first placement of the top measured 250 ps on it.
set clk_inputs [get_ports {enq_valid enq_data[*] dec_credit hold_valid[*] hold_data[*] scan_in[0] scan_in[1]}]
set clk_outputs [get_ports {enq_credit dec_valid dec_data[*] scan_out[0] scan_out[1]}]
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 875 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 875 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# Register ring
# Each partition keeps 3 ns of the 10 ns ring period on its side of a hop, and the top the rest. A hop
# runs at most about 200 um of top wire (u_slice2 back to the top's ring register), well under 1 ns.
set ring_inputs [get_ports {ring_in_data[*] ring_in_strobe scan_in[2]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_strobe scan_out[2]}]
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 7000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 7000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets
# rst_n and ring_rst_n are the raw reset pins of the top and meet only the first stage of this
# partition's two-stage reset synchronizers. The bound keeps the path from the pin to the first stage
# within one core period. It does not make the copies sample a change at the same edge, and they have
# no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring to core crossings
# The ring node holds address and data stable and hands over with a request toggle and two-stage
# synchronizers, answered the same way. Every path between the clocks is bounded to one core period,
# so held data settles before the toggle is seen on the other side. Hold does not apply.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
