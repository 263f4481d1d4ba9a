# hqs_top, functional mode (ps, fF)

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
# The SRAMs inside the partitions have typical views only, so their delays get 10%. They are cells of
# this design only where the partitions' netlists are linked in, as in the flat timing run; with the
# partitions as abstracts nothing matches and no derate is set.
set sram_cells [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $sram_cells] > 0} {
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late 1.10 $sram_cells
}

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Enqueue lanes
# The buffer manager is the west neighbour, so enqN_ready leaves the same 500 ps that the lanes arrive in.
set_input_delay {*}$clk_outside -max 500 [get_ports {enq0_valid enq0_data[*] enq1_valid enq1_data[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {enq0_valid enq0_data[*] enq1_valid enq1_data[*]}]
set_output_delay {*}$clk_outside -max 500 [get_ports {enq0_ready enq1_ready}]
set_output_delay {*}$clk_outside -min 0 [get_ports {enq0_ready enq1_ready}]

# Decision lanes and credits
set_output_delay {*}$clk_outside -max 625 [get_ports {dec_*}]
set_output_delay {*}$clk_outside -min 0 [get_ports {dec_*}]
set_input_delay {*}$clk_outside -max 560 [get_ports {credit_ret[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {credit_ret[*]}]

# Register ring
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_data[*] ring_in_strobe}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data[*] ring_in_strobe}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_data[*] ring_out_strobe}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_strobe}]

# Scan
# In this mode the chains carry functional data only. Their pins get the lane budgets so that every
# path stays timed; the shift mode times them at the tester's rate.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[6] scan_in[7] scan_in[9] scan_in[10] scan_in[12] scan_in[13] scan_in[15] scan_in[16]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[6] scan_out[7] scan_out[9] scan_out[10] scan_out[12] scan_out[13] scan_out[15] scan_out[16]}]
set ring_scan_in [get_ports {scan_in[2] scan_in[5] scan_in[8] scan_in[11] scan_in[14] scan_in[17]}]
set ring_scan_out [get_ports {scan_out[2] scan_out[5] scan_out[8] scan_out[11] scan_out[14] scan_out[17]}]
set_input_delay {*}$clk_outside -max 500 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 625 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$ring_outside -max 4000 $ring_scan_in
set_input_delay {*}$ring_outside -min 0 $ring_scan_in
set_output_delay {*}$ring_outside -max 4000 $ring_scan_out
set_output_delay {*}$ring_outside -min 0 $ring_scan_out

# Resets
# rst_n and ring_rst_n meet only the first stages of the reset synchronizers of the top and of every
# partition. The bound keeps each path from the pin to a first stage within one core period. It does
# not make the copies sample a change at the same edge, and they have no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring to core crossings
# The ring nodes hold address and data stable and hand over with a request toggle and two-stage
# synchronizers, answered the same way. Every path between the clocks is bounded to one core period,
# so held data settles before the toggle is seen on the other side. Hold does not apply.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
